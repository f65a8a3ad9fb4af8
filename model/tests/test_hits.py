import unittest

from support import descriptor
from test_updates import colliding
from ermine_model.core import (HitRead, HitWrite, MacDelete, MacInsert, Model, PrefixInsert, mac_binding,
                               prefix_binding)
from ermine_model.hits import CounterError, HitCounters
from ermine_model.scoreboard import OrderError, Scoreboard


def parts(key):
    return key >> 48, key & ((1 << 48) - 1)


class CountersTest(unittest.TestCase):
    def test_saturation_and_positions(self):
        counters = HitCounters(bits=8)
        binding = mac_binding(5)
        counters.set(binding, 1, (10, 20))
        for position in range(11, 400):
            counters.hit(binding, 0, position)
        counters.hit(binding, 1, 21)
        self.assertEqual(counters.value(binding, (400, 21)), (255, 2))
        self.assertEqual(counters.value(binding, (12, 20)), (3, 1))

        # a scrub read behind later hits keeps them
        counters.set(binding, 0, (390, 21))
        self.assertEqual(counters.value(binding, (400, 30)), (9, 0))
        with self.assertRaises(CounterError):
            counters.value(binding, (300, 30))
        counters.remove(binding)
        self.assertEqual(counters.value(binding, (500, 500)), (0, 0))


class ScoreboardHitTest(unittest.TestCase):
    def setUp(self):
        self.board = Scoreboard(Model(), HitCounters(bits=8))
        self.sequence = [0, 0]

    def lookup(self, lane, key, ipv4=0):
        vlan, mac = parts(key)
        self.board.accept(lane, descriptor(vlan=vlan, mac=mac, ipv4=ipv4, sequence=self.sequence[lane]))
        self.sequence[lane] += 1
        return self.sequence[lane] - 1

    def read(self, key, record):
        return self.board.update(HitRead(0, *parts(key)), plan=record).data

    def test_counts_follow_issue_order(self):
        key = colliding(1)[0]
        first = self.lookup(0, key)
        self.board.update(MacInsert(*parts(key), 7), record=(first, None))
        hits = [self.lookup(0, key) for _ in range(3)] + [self.lookup(1, key)]
        self.assertEqual(self.read(key, (hits[2], hits[3])), 0x0004_0002)
        self.assertEqual(self.read(key, (hits[0], None)), 0x0002_0001)

        # a tag rewrite restarts the count at its write hole, and a read cannot reach back past it
        self.board.update(MacInsert(*parts(key), 8), record=(hits[2], hits[3]))
        self.assertEqual(self.read(key, (hits[2], hits[3])), 0x0001_0001)
        with self.assertRaises(OrderError):
            self.read(key, (hits[0], None))
        later = self.lookup(0, key)
        self.assertEqual(self.read(key, (later, hits[3])), 0x0002_0001)
        self.board.update(HitWrite(0, *parts(key), 0), record=(later, hits[3]))
        self.assertEqual(self.read(key, (later, hits[3])), 0)

    def test_moved_resident_keeps_its_counts(self):
        keys = colliding(12)
        mover = colliding(1, (17, 513, 77), seed=2)[0]
        self.board.update(MacInsert(*parts(mover), 1), record=(None, None))
        for key in keys[:11]:
            self.board.update(MacInsert(*parts(key), 1), record=(None, None))
        hit = self.lookup(1, mover)
        outcome = self.board.update(MacInsert(*parts(keys[11]), 2), record=(None, hit))
        self.assertTrue(outcome.moved)
        self.assertEqual(self.read(mover, (None, hit)), 0x0001_0002)
        self.assertEqual(self.read(keys[11], (None, hit)), 0x0001_0001)
        self.board.update(MacDelete(*parts(mover)), record=(None, hit))
        self.assertEqual(self.board.update(HitRead(0, *parts(mover)), plan=(None, hit)).status, "absent")

    def test_prefix_counts(self):
        self.board.update(PrefixInsert(0x0A000000, 8, 5), record=(None, None))
        hit = self.lookup(0, 1, ipv4=0x0A0B0C0D)
        self.lookup(0, 1, ipv4=0x0B000000)
        data = self.board.update(HitRead(1, 8, 0x0A7F0000), plan=(hit, None)).data
        self.assertEqual(data, 0x0002_0001)
        self.assertIn(prefix_binding(0x0A000000, 8), self.board.counters.state)


if __name__ == "__main__":
    unittest.main()
