import unittest

import numpy as np

import gen_vectors
import ldpc_code as code


class EncoderTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.R, cls.S = code.read_matrix_hex(gen_vectors.MATRIX_PATH)
        cls.encoder = code.Encoder(cls.R, cls.S)

    def test_encoded_codewords_have_zero_syndrome(self):
        rng = np.random.default_rng(5)
        sectors = rng.integers(0, 2, (8, code.SECTOR_COLUMNS, code.CIRCULANT), dtype=np.uint8)
        sectors[0] = 0
        sectors[1] = 1
        words = self.encoder.encode(sectors)
        self.assertTrue(np.array_equal(words[:, :code.SECTOR_COLUMNS], sectors))
        self.assertEqual(int(code.syndrome(self.R, self.S, words).sum()), 0)
        flat = words.reshape(len(words), -1)
        self.assertEqual(int(flat[:, self.encoder.non_pivot_bits()].sum()), 0)

    def test_syndrome_sees_single_error(self):
        word = np.zeros((code.COLUMNS, code.CIRCULANT), dtype=np.uint8)
        word[10, 3] = 1
        syn = code.syndrome(self.R, self.S, word)
        self.assertEqual(int(syn.sum()), code.GROUPS)
        for g in range(code.GROUPS):
            row = code.ROWS_PER_GROUP * g + self.R[10, g]
            self.assertEqual(syn[row, (3 - self.S[10, g]) % code.CIRCULANT], 1)

    def test_codewords_file(self):
        words = gen_vectors.parse_words(gen_vectors.CODEWORDS_PATH).reshape(-1, code.COLUMNS, code.CIRCULANT)
        self.assertEqual(len(words), gen_vectors.CODEWORDS)
        self.assertEqual(int(code.syndrome(self.R, self.S, words).sum()), 0)
        with open(gen_vectors.CODEWORDS_PATH) as handle:
            self.assertEqual(handle.read(), gen_vectors.codewords_text(gen_vectors.base_codewords(self.R, self.S)))


if __name__ == "__main__":
    unittest.main()
