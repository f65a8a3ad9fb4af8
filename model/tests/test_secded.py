import itertools
import random
import unittest

import support  # noqa: F401
from ermine_model import secded
from ermine_model.secded import (CLEAN, CORRECTED, ENTRY_CODE, LEAF_CODE, MAC_CODE, NODE_CODE, UNCORRECTABLE,
                                 Secded, popcount)

CODES = {90: MAC_CODE, 40: NODE_CODE, 24: ENTRY_CODE, 16: LEAF_CODE}


class SecdedTest(unittest.TestCase):
    def test_widths(self):
        for width, code in CODES.items():
            self.assertEqual(code.width, width)

    def test_columns_are_distinct_odd_and_heavy(self):
        for code in CODES.values():
            self.assertEqual(len(set(code.columns)), code.data_bits)
            for column in code.columns:
                self.assertEqual(popcount(column) % 2, 1)
                self.assertGreaterEqual(popcount(column), 3)

    def test_equations_match_encoder(self):
        generator = random.Random(2)
        for code in CODES.values():
            equations = code.equations()
            for _ in range(50):
                data = generator.getrandbits(code.data_bits)
                check = code.encode(data) >> code.data_bits
                for row, positions in enumerate(equations):
                    self.assertEqual(check >> row & 1, sum(data >> p & 1 for p in positions) & 1)

    def test_zero_word_is_a_codeword(self):
        for code in CODES.values():
            self.assertEqual(code.encode(0), 0)
            self.assertEqual(code.decode(0), (0, CLEAN))

    def test_every_single_bit_error_is_corrected(self):
        generator = random.Random(3)
        for code in CODES.values():
            for _ in range(4):
                data = generator.getrandbits(code.data_bits)
                word = code.encode(data)
                self.assertEqual(code.decode(word), (data, CLEAN))
                for bit in range(code.width):
                    self.assertEqual(code.decode(word ^ (1 << bit)), (data, CORRECTED), f"bit {bit}")

    def test_every_double_bit_error_is_detected(self):
        generator = random.Random(4)
        for code in CODES.values():
            data = generator.getrandbits(code.data_bits)
            word = code.encode(data)
            for first, second in itertools.combinations(range(code.width), 2):
                _, status = code.decode(word ^ (1 << first) ^ (1 << second))
                self.assertEqual(status, UNCORRECTABLE, f"bits {first} and {second}")

    def test_remembered_decodes_match_fresh_ones(self):
        generator = random.Random(5)
        for width, code in CODES.items():
            fresh = Secded(code.data_bits, code.check_bits)
            words = [code.encode(generator.getrandbits(code.data_bits))
                     ^ generator.choice((0, 1, 3)) << generator.randrange(width - 1) for _ in range(200)]
            for word in words + words:
                self.assertEqual(code.decode(word), fresh.decode(word))
                fresh.decoded.clear()

    def test_remembered_decodes_are_bounded(self):
        code = Secded(18, 6)
        for data in range(1 << 12):
            code.decode(code.encode(data))
        self.assertLessEqual(len(code.decoded), secded.DECODED_LIMIT)
        secded.DECODED_LIMIT, limit = 100, secded.DECODED_LIMIT
        try:
            for data in range(1000):
                self.assertEqual(code.decode(code.encode(data) ^ 1), (data, CORRECTED))
            self.assertLessEqual(len(code.decoded), 100)
        finally:
            secded.DECODED_LIMIT = limit

    def test_too_few_check_bits_is_refused(self):
        with self.assertRaises(ValueError):
            Secded(12, 5)

    def test_oversized_data_is_refused(self):
        with self.assertRaises(ValueError):
            LEAF_CODE.encode(1 << 11)


if __name__ == "__main__":
    unittest.main()
