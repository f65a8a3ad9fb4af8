import random
import unittest

import support  # noqa: F401
from ermine_model.hashing import H3, hash_matrices, hash_rows, preimage, rank, reset_matrices, reset_rows, xorshift32


class HashTest(unittest.TestCase):
    def test_reset_generator(self):
        first = xorshift32(0x6A09E667)
        second = xorshift32(first)
        self.assertEqual(reset_rows()[0], ((first << 32) | second) & ((1 << 60) - 1))
        self.assertEqual(reset_rows()[0], 0xE608DA565582BAF)

    def test_register_view(self):
        rows = reset_rows()
        self.assertEqual(hash_rows(hash_matrices(rows)), rows)
        key = 0x123456789ABCDEF
        buckets = H3(reset_matrices()).buckets(key)
        for m in range(3):
            bits = [bin(rows[10 * m + i] & key).count("1") & 1 for i in range(10)]
            self.assertEqual(buckets[m], sum(bit << i for i, bit in enumerate(bits)))

    def test_reset_matrices_reach_every_bucket(self):
        for rows in reset_matrices():
            self.assertEqual(rank(rows), 10)
        stacked = [sum(rows[k] << (10 * s) for s, rows in enumerate(reset_matrices())) for k in range(60)]
        self.assertEqual(rank(stacked), 30)

    def test_reset_matrices_spread_serial_numbers(self):
        for rows in reset_matrices():
            self.assertEqual(rank(rows[:13]), 10)

    def test_sliced_hash_matches_definition(self):
        generator = random.Random(8)
        hashes = H3(reset_matrices())
        for _ in range(500):
            key = generator.getrandbits(60)
            expected = []
            for rows in reset_matrices():
                value = 0
                for k in range(60):
                    if key >> k & 1:
                        value ^= rows[k]
                expected.append(value)
            self.assertEqual(hashes.buckets(key), tuple(expected))

    def test_linearity(self):
        hashes = H3(reset_matrices())
        self.assertEqual(hashes.buckets(0), (0, 0, 0))
        self.assertEqual(hashes.buckets(1 << 59), tuple(rows[59] for rows in reset_matrices()))

    def test_preimage(self):
        generator = random.Random(9)
        hashes = H3(reset_matrices())
        for _ in range(100):
            target = tuple(generator.randrange(1024) for _ in range(3))
            self.assertEqual(hashes.buckets(preimage(reset_matrices(), target, generator)), target)

    def test_bad_matrix_is_refused(self):
        with self.assertRaises(ValueError):
            H3([[0] * 60, [0] * 60])
        with self.assertRaises(ValueError):
            H3([[1024] * 60] * 3)


if __name__ == "__main__":
    unittest.main()
