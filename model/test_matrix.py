import os
import unittest

import numpy as np

import gen_matrix
import ldpc_code as code


class MatrixTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.R, cls.S = code.read_matrix_hex(gen_matrix.HEX_PATH)

    def test_no_four_cycle(self):
        self.assertEqual(code.four_cycles(self.R, self.S), [])

    def test_four_cycle_check_sees_planted_cycle(self):
        S = self.S.copy()
        R = self.R.copy()
        R[1] = R[0]
        S[1] = (S[0] + 5) % code.CIRCULANT
        self.assertIn((0, 1, 0, 1), code.four_cycles(R, S))

    def test_balanced_rows(self):
        self.assertEqual(code.row_weights(self.R).tolist(), [36] * code.BLOCK_ROWS)

    def test_ranks(self):
        self.assertEqual(code.gf2_rank(code.packed_rows(self.R, self.S)), code.FULL_RANK)
        parity = range(code.SECTOR_COLUMNS, code.COLUMNS)
        self.assertEqual(code.gf2_rank(code.packed_rows(self.R, self.S, parity)), code.FULL_RANK)

    def test_rank_of_known_matrix(self):
        rng = np.random.default_rng(3)
        dense = rng.integers(0, 2, (70, 130), dtype=np.uint8)
        dense[69] = dense[3] ^ dense[5]
        dense[68] = dense[0]
        self.assertEqual(code.gf2_rank(code.pack_bits(dense)), 68)

    def test_files_equal_fresh_generation(self):
        _, _, _, hex_text, verilog_text = gen_matrix.generate()
        for path, text in ((gen_matrix.HEX_PATH, hex_text), (gen_matrix.VERILOG_PATH, verilog_text)):
            with open(path) as handle:
                self.assertEqual(handle.read(), text, os.path.basename(path))


if __name__ == "__main__":
    unittest.main()
