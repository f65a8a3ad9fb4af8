import random
import unittest

from support import descriptor
from ermine_model.core import (ABSENT, DONE, ERROR, FILL_CYCLES, FULL, REFUSED, ErrorInject, HashWrite, MacDelete,
                               MacInsert, Model, PrefixDelete, PrefixInsert, VlanWrite)
from ermine_model.hashing import hash_rows, preimage, reset_matrices, reset_rows
from ermine_model.secded import CORRECTED, MAC_CODE
from ermine_model.slots import Descriptor, Gap, SOURCE_ERROR, SOURCE_MAC
from ermine_model.scoreboard import OrderError, Scoreboard
from ermine_model.words import MAC, NODE, RECORD

TRIPLE = (17, 513, 1000)


def colliding(count, triple=TRIPLE, seed=1):
    generator = random.Random(seed)
    keys = []
    while len(keys) < count:
        key = preimage(reset_matrices(), triple, generator)
        if key not in keys:
            keys.append(key)
    return keys


def insert(model, key, tag=0x55):
    return model.apply(MacInsert(key >> 48, key & ((1 << 48) - 1), tag))


def mac_hit(model, key):
    result = model.lookup(descriptor(vlan=key >> 48, mac=key & ((1 << 48) - 1)))
    return result.tag if result.source == SOURCE_MAC else None


class MacUpdateTest(unittest.TestCase):
    def test_insert_delete_and_holes(self):
        model = Model()
        key = colliding(1)[0]
        outcome = insert(model, key, 0x1234)
        self.assertEqual((outcome.status, outcome.holes, outcome.moved), (DONE, 2, False))
        self.assertEqual((outcome.writes[0].index, outcome.writes[0].address), (0, TRIPLE[0]))
        self.assertEqual(mac_hit(model, key), 0x1234)
        self.assertEqual(insert(model, key, 0x4321).writes[0].index, 0)
        self.assertEqual((mac_hit(model, key), model.bindings), (0x4321, 1))
        outcome = model.apply(MacDelete(key >> 48, key & ((1 << 48) - 1)))
        self.assertEqual((outcome.status, outcome.holes), (DONE, 2))
        self.assertIsNone(mac_hit(model, key))
        outcome = model.apply(MacDelete(key >> 48, key & ((1 << 48) - 1)))
        self.assertEqual((outcome.status, outcome.holes, outcome.write_hole), (ABSENT, 1, False))
        self.assertEqual(model.bindings, 0)

    def test_placement_prefers_the_emptiest_bucket(self):
        model = Model()
        places = [(write.index, write.address) for key in colliding(12)
                  for write in insert(model, key).writes]
        self.assertEqual(places, [(0, 17), (4, 513), (8, 1000), (1, 17), (5, 513), (9, 1000),
                                  (2, 17), (6, 513), (10, 1000), (3, 17), (7, 513), (11, 1000)])

    def test_table_full(self):
        model = Model()
        keys = colliding(13)
        for key in keys[:12]:
            self.assertEqual(insert(model, key).status, DONE)
        before = [list(words) for words in model.ram[MAC]]
        outcome = insert(model, keys[12])
        self.assertEqual((outcome.status, outcome.holes, outcome.write_hole, outcome.writes), (FULL, 5, False, []))
        self.assertEqual(model.ram[MAC], before)
        self.assertEqual(model.bindings, 12)
        for key in keys[:12]:
            self.assertEqual(mac_hit(model, key), 0x55)

    def test_one_move(self):
        model = Model()
        mover = colliding(1, (17, 513, 77), seed=2)[0]
        keys = colliding(12)
        insert(model, mover, 0x0777)
        for key in keys[:11]:
            insert(model, key)
        outcome = insert(model, keys[11], 0x0888)
        self.assertEqual((outcome.status, outcome.holes, outcome.moved), (DONE, 6, True))
        moved, placed = outcome.writes
        self.assertEqual((moved.index, moved.address, placed.index, placed.address), (8, 77, 0, 17))
        self.assertEqual((mac_hit(model, mover), mac_hit(model, keys[11])), (0x0777, 0x0888))
        self.assertEqual(model.bindings, 13)

    def test_hash_matrix_written_only_when_empty(self):
        model = Model()
        key = colliding(1)[0]
        insert(model, key)
        outcome = model.apply(HashWrite(15, True, 0xFFFFFFF))
        self.assertEqual((outcome.status, outcome.holes), (REFUSED, 0))
        self.assertEqual(hash_rows(model.hash.matrices), reset_rows())
        model.apply(MacDelete(key >> 48, key & ((1 << 48) - 1)))
        self.assertEqual(model.apply(HashWrite(15, True, 0xFFFFFFF)).status, DONE)
        self.assertEqual(model.apply(HashWrite(15, False, 0)).status, DONE)
        self.assertEqual(hash_rows(model.hash.matrices)[15], 0xFFFFFFF << 32)
        before = Model().hash.buckets(1 << 40)[1]
        self.assertEqual(model.hash.buckets(1 << 40)[1], before | 1 << 5)

    def test_injected_error_in_a_moved_word(self):
        model = Model()
        model.apply(ErrorInject(MAC, (80,)))
        write = insert(model, colliding(1)[0]).writes[0]
        self.assertEqual(MAC_CODE.decode(write.word)[1], CORRECTED)
        self.assertIsNone(model.inject)


class MacChurnTest(unittest.TestCase):
    def test_dense_table_against_reference(self):
        # churn at 96 % load, where moves and full reports are common
        generator = random.Random(31)
        model = Model()
        reference = {}
        moves = fulls = 0
        for step in range(14000):
            if len(reference) >= 11800:
                key = generator.choice(list(reference)) if step % 20 == 0 else next(iter(reference))
                self.assertEqual(model.apply(MacDelete(key >> 48, key & ((1 << 48) - 1))).status, DONE)
                del reference[key]
            key, tag = generator.getrandbits(60), generator.getrandbits(16)
            outcome = insert(model, key, tag)
            moves += outcome.moved
            if outcome.status == FULL:
                fulls += 1
            else:
                reference[key] = tag
        self.assertGreater(moves, 100)
        self.assertGreater(fulls, 10)
        self.assertEqual(model.bindings, len(reference))
        for key, tag in reference.items():
            self.assertEqual(mac_hit(model, key), tag)
        for _ in range(2000):
            self.assertIsNone(mac_hit(model, generator.getrandbits(60)))


class PrefixUpdateTest(unittest.TestCase):
    def test_node_reuse_and_holes(self):
        model = Model()
        outcome = model.apply(PrefixInsert(0x80000000, 32, 1))
        self.assertEqual((outcome.status, outcome.holes), (DONE, 2))
        first = [(write.table, write.index, write.address) for write in outcome.writes]
        self.assertEqual(len(first), 34)
        self.assertEqual(model.apply(PrefixDelete(0x80000000, 32)).holes, 2)
        self.assertEqual(model.apply(PrefixDelete(0x80000000, 32)).status, ABSENT)
        outcome = model.apply(PrefixInsert(0x00000001, 32, 2))
        self.assertEqual([(write.table, write.index, write.address) for write in outcome.writes], first)
        self.assertEqual(outcome.writes[0].data, 1 << 10 | 0)

    def test_delete_keeps_shared_nodes(self):
        model = Model()
        model.apply(PrefixInsert(0x0A000000, 8, 8))
        model.apply(PrefixInsert(0x0A010000, 16, 16))
        outcome = model.apply(PrefixDelete(0x0A000000, 8))
        self.assertEqual([(write.table, write.index) for write in outcome.writes], [(NODE, 8), (RECORD, 0)])
        outcome = model.apply(PrefixDelete(0x0A010000, 16))
        self.assertEqual([(write.table, write.index) for write in outcome.writes], [(NODE, 0), (RECORD, 0)])
        self.assertEqual([len(free) for free in model.free_nodes[:12]], [0] + [1 << d for d in range(1, 10)] + [1024] * 2)

    def test_capacity(self):
        generator = random.Random(12)
        model = Model()
        addresses = set()
        while len(addresses) < 1024:
            addresses.add(generator.getrandbits(32))
        for address in addresses:
            self.assertEqual(model.apply(PrefixInsert(address, 32, 3)).status, DONE)
        outcome = model.apply(PrefixInsert(0, 1, 4))
        self.assertEqual((outcome.status, outcome.holes), (FULL, 1))
        self.assertEqual(model.apply(PrefixInsert(min(addresses), 32, 9)).status, DONE)

    def test_worst_case_node_count(self):
        # 1,024 host routes that share no node below depth 10
        model = Model()
        for number in range(1024):
            self.assertEqual(model.apply(PrefixInsert(number << 22, 32, 1)).status, DONE)
        self.assertEqual([len(model.free_nodes[depth]) for depth in (10, 20, 32)], [0, 0, 0])

    def test_uncorrectable_node_on_planning_path(self):
        model = Model()
        model.apply(PrefixInsert(0x0A000000, 8, 8))
        model.corrupt(NODE, 3, 0, 0b11)
        outcome = model.apply(PrefixInsert(0x0A010000, 16, 16))
        self.assertEqual((outcome.status, outcome.holes, outcome.write_hole), (ERROR, 1, False))


class ScoreboardTest(unittest.TestCase):
    def test_record_orders_updates_and_lookups(self):
        board = Scoreboard(Model())
        packets = [descriptor(vlan=7, mac=0xABC, sequence=(500 + number) % 512) for number in range(20)]
        for packet in packets:
            board.accept(0, packet)
            board.accept(1, packet)
        board.accept(1, Gap(8))
        board.update(MacInsert(7, 0xABC, 0x0CAB), record=(packets[4].sequence, packets[14].sequence))
        board.update(MacDelete(7, 0xABC), record=(packets[9].sequence, packets[17].sequence))
        lane_a, lane_b = board.drain()
        hits_a = [result.source == SOURCE_MAC for result in lane_a]
        hits_b = [result.source == SOURCE_MAC for result in lane_b]
        self.assertEqual(hits_a, [False] * 5 + [True] * 5 + [False] * 10)
        self.assertEqual(hits_b, [False] * 15 + [True] * 3 + [False] * 3)
        self.assertEqual(lane_b[-1], (8, 0, SOURCE_ERROR))

    def test_bad_records_are_refused(self):
        board = Scoreboard(Model())
        board.accept(0, descriptor(sequence=3))
        with self.assertRaises(OrderError):
            board.update(VlanWrite(1, 1))
        with self.assertRaises(OrderError):
            board.update(VlanWrite(1, 1), record=(4, None))
        board = Scoreboard(Model())
        board.accept(0, descriptor(sequence=3))
        with self.assertRaises(OrderError):
            board.update(MacDelete(1, 1), record=(3, None))


if __name__ == "__main__":
    unittest.main()


class HashFillTest(unittest.TestCase):
    # the stale word of the design review's case: key 0 inserted, deleted with two bits flipped, so bucket 0 of
    # sub-table 0 holds an uncorrectable word and the table is empty
    def stale_model(self):
        model = Model()
        self.assertEqual(model.apply(MacInsert(0, 0, 0x1111)).status, DONE)
        model.apply(ErrorInject("mac", (5, 9)))
        self.assertEqual(model.apply(MacDelete(0, 0)).status, DONE)
        for row in range(10):
            model.apply(HashWrite(row, False, 1 << row))
            model.apply(HashWrite(row, True, 0))
        return model

    def sources(self, high, value, key):
        # the source of one lookup of the key whose cycle 1 falls in each cycle of a fill, and after it
        seen = []
        for cycle in range(1, FILL_CYCLES + 2):
            model = self.stale_model()
            board = Scoreboard(model)
            board.update(HashWrite(0, high, value))
            board.accept(0, Descriptor(60, key >> 48, key & (1 << 48) - 1, 0, 0))
            for step in range(1, FILL_CYCLES + 1):
                board.fill(step, (0 if step >= cycle else None, None))
            seen.append(board.drain()[0][0].source)
        return seen

    def test_lookups_read_each_written_slice_old_or_new(self):
        # row 0 of hash 0 moves from key bit 0 to key bits 12 and 28 (slices 0, 3 and 7)
        self.assertEqual(self.sources(False, 0x10001000, 0x1), [0] * 3 + [7] * 15)
        self.assertEqual(self.sources(False, 0x10001000, 0x1000), [7] * 3 + [0] * 15)

        # old and new bucket agree, but slice 0 reads new and slice 3 old from cycle 4 to 17
        self.assertEqual(self.sources(False, 0x10001000, 0xF001), [0] * 3 + [7] * 14 + [0])
        self.assertEqual(self.sources(False, 0x10001000, 0x1000F000), [7] * 3 + [0] * 14 + [7])

        # high half: key bits 44 and 56 join key bit 0
        self.assertEqual(self.sources(True, 0x1001000, 0xF00000000001 | 0x1 << 56),
                         [0] * 3 + [7] * 14 + [0])

    def test_fill_lines_are_required(self):
        board = Scoreboard(self.stale_model())
        board.update(HashWrite(0, False, 1))
        with self.assertRaises(OrderError):
            board.update(HashWrite(1, False, 2))
        with self.assertRaises(OrderError):
            board.fill(2, (None, None))
