import unittest

import support  # noqa: F401
from ermine_model.churn import clopper_pearson, trial


class ChurnTest(unittest.TestCase):
    def test_interval(self):
        lower, upper = clopper_pearson(50, 100)
        self.assertAlmostEqual(lower, 0.3983, places=4)
        self.assertAlmostEqual(upper, 0.6017, places=4)
        lower, upper = clopper_pearson(0, 7200000)
        self.assertEqual(lower, 0.0)
        self.assertAlmostEqual(upper * 7200000, 3.689, places=3)

    def test_small_trial(self):
        for keys in ("random", "structured", "sequential"):
            seed, counts = trial((5, 2048, 2000, keys, "random"))
            self.assertEqual(counts["inserts"], 2000)
            self.assertEqual(counts["full"], 0)

    def test_overfull_table_reports_full(self):
        _, counts = trial((6, 12288, 0, "random", "reset"))
        self.assertGreater(counts["fill_full"], 0)
        self.assertGreater(counts["fill_moved"], 0)


if __name__ == "__main__":
    unittest.main()
