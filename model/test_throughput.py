import unittest

import throughput


class ThroughputTest(unittest.TestCase):

    def run_fixed(self, iterations, lanes=128):
        cycles = throughput.decode_cycles_from_iterations(iterations, lanes)
        bits, _, _ = throughput.simulate([cycles] * 1500)
        return bits

    def test_input_limited_at_three_iterations(self):
        self.assertAlmostEqual(self.run_fixed(3), 16384 / 144, places=2)

    def test_engine_limited_at_four_iterations(self):
        # 16 slots of 144 + 4 * 576 cycles each give 107 bits a cycle, less the handover latencies.
        self.assertAlmostEqual(self.run_fixed(4), 16 * 16384 / (144 + 4 * 576), delta=1.0)

    def test_half_lanes_take_twice_as_long(self):
        self.assertAlmostEqual(self.run_fixed(2, 64), self.run_fixed(4, 128), places=3)


if __name__ == "__main__":
    unittest.main()
