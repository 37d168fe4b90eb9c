import unittest

import numpy as np

import gen_vectors
import ldpc_code as code
import ldpc_decoder as decoder

SECTION = 1 + code.COLUMNS + code.SECTOR_COLUMNS


class DecoderTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.R, cls.S = code.read_matrix_hex(gen_vectors.MATRIX_PATH)
        cls.decoder = decoder.Decoder(cls.R, cls.S)
        cls.half_decoder = decoder.Decoder(cls.R, cls.S, 64)
        cls.words = gen_vectors.base_codewords(cls.R, cls.S)

    def shared_check_pair(self, first, second_column):
        """Second error bit sharing the group 0 check of the first, when both columns are in one block row."""
        c1, j1 = first
        self.assertEqual(self.R[c1, 0], self.R[second_column, 0])
        check = (j1 - self.S[c1, 0]) % code.CIRCULANT
        return second_column, int((check + self.S[second_column, 0]) % code.CIRCULANT)

    def test_clean_codeword_takes_one_pass(self):
        hd, passed, iters = self.decoder.decode(self.words[7])
        self.assertTrue(passed)
        self.assertEqual(iters, 1)
        self.assertTrue(np.array_equal(hd, self.words[7]))

    def test_corrects_errors(self):
        channel = self.words[8].copy()
        channel[5, 9] ^= 1
        channel[100, 120] ^= 1
        hd, passed, iters = self.decoder.decode(channel)
        self.assertEqual((passed, iters), (True, 1))
        self.assertTrue(np.array_equal(hd, self.words[8]))

    def test_iteration_count_rule(self):
        # Two errors on one check each see 3 unsatisfied checks, so with this table they wait for threshold 3 in iteration 3.
        table = (4, 4, 4, 3, 3, 3, 3, 3)
        first = (2, 40)
        later = int(np.flatnonzero(self.R[:, 0] == self.R[2, 0])[-1])
        second = self.shared_check_pair(first, later)
        channel = self.words[9].copy()
        channel[first] ^= 1
        channel[second] ^= 1
        full = self.decoder.decode_batch(channel[None], table)
        self.assertEqual((bool(full.passed[0]), int(full.iters[0])), (True, 4))
        self.assertEqual(int(full.turns[0]), 3 * code.COLUMNS + later + 1)
        half = self.half_decoder.decode_batch(channel[None], table)
        halves = 2 * (3 * code.COLUMNS + later) + (2 if second[1] >= 64 else 1)
        self.assertEqual((bool(half.passed[0]), int(half.iters[0]), int(half.turns[0])), (True, 4, halves))
        self.assertTrue(np.array_equal(half.hd[0], self.words[9]))

    def test_threshold_and_limit_clamping(self):
        self.assertEqual(decoder.effective_settings([0, 1, 2, 3, 4, 5, 6, 7], 0), ([2, 2, 2, 3, 4, 5, 6, 7], 1))
        channel = self.words[10].copy()
        channel[np.random.default_rng(2).random(channel.shape) < 1e-3] ^= 1
        low = self.decoder.decode(channel, [0, 1, 0, 1, 0, 1, 0, 1], 0)
        two = self.decoder.decode(channel, [2] * 8, 1)
        self.assertTrue(np.array_equal(low[0], two[0]))
        self.assertEqual(low[1:], two[1:])
        self.assertEqual(low[2], 1)

    def test_packed_decoder_equals_reference(self):
        rng = np.random.default_rng(12)
        settings = [(decoder.DEFAULT_THRESHOLDS, 20, 1e-3), ((4, 3, 3, 2, 3, 3, 3, 3), 6, 3e-3), ((1, 2, 5, 6, 7, 3, 3, 2), 5, 2e-3)]
        for lanes in (128, 64):
            reference = decoder.Decoder(self.R, self.S, lanes)
            packed = decoder.PackedDecoder(self.R, self.S, lanes)
            for thresholds, limit, rate in settings:
                channel = self.words[rng.integers(0, len(self.words), 24)]
                channel = channel ^ (rng.random(channel.shape) < rate)
                expected = reference.decode_batch(channel, thresholds, limit)
                result = packed.decode_batch(channel, thresholds, limit)
                for name in expected._fields:
                    self.assertTrue(np.array_equal(getattr(expected, name), getattr(result, name)), f"{name}, {lanes} lanes")

    def test_decode_cases(self):
        words = gen_vectors.parse_words(gen_vectors.DECODE_CASES_PATH)
        self.assertEqual(len(words), 8 * SECTION)
        for index in range(8):
            section = words[index * SECTION:(index + 1) * SECTION]
            thresholds, limit, passed, iters = gen_vectors.parse_settings(section[0])
            for model in (self.decoder, self.half_decoder):
                hd, got_passed, got_iters = model.decode(section[1:1 + code.COLUMNS], thresholds, limit)
                label = f"case {index}, {model.lanes} lanes"
                self.assertEqual((got_passed, got_iters), (passed, iters), label)
                self.assertTrue(np.array_equal(hd[:code.SECTOR_COLUMNS], section[1 + code.COLUMNS:]), label)

    def test_decode_cases_file_equals_fresh_generation(self):
        with open(gen_vectors.DECODE_CASES_PATH) as handle:
            self.assertEqual(handle.read(), gen_vectors.decode_cases_text(self.R, self.S, self.words))


if __name__ == "__main__":
    unittest.main()
