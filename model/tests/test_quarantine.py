import itertools
import random
import unittest

from support import descriptor
from test_updates import colliding
from ermine_model.core import (ABSENT, CANCELLED, DONE, PRECEDENCE_RESET, AgingDelete, ErrorInject, HitWrite,
                               MacDelete, MacInsert, Model, PortWrite, PrecedenceWrite, PrefixInsert, RegisterRead,
                               RegisterWrite, VlanWrite, WriteBack)
from ermine_model.hashing import preimage
from ermine_model.management import decode_command, encode_command
from ermine_model.registers import address_of
from ermine_model.secded import CORRECTED, MAC_CODE, UNCORRECTABLE
from ermine_model.slots import SOURCE_DEFAULT, SOURCE_ERROR, SOURCE_IPV4, SOURCE_MAC, SOURCE_QUARANTINE
from ermine_model.text import format_command, parse_command
from ermine_model.words import MAC, flag_votes, hidden_flag, mac_data, mac_flag

KEY = 0x064_00163E112233
STATION = descriptor(port=3, vlan=KEY >> 48, mac=KEY & ((1 << 48) - 1), ipv4=0x0A010203, sequence=9)
FLAG_BITS = range(77, 82)
KEEP = 1 << 12


def parts(key):
    return key >> 48, key & ((1 << 48) - 1)


def loaded(quarantine=True):
    model = Model()
    model.apply(PortWrite(3, 0x1001))
    model.apply(VlanWrite(KEY >> 48, 0x2002))
    model.apply(PrefixInsert(0x0A000000, 8, 0x4004))
    model.apply(MacInsert(*parts(KEY), 0x3003, quarantine))
    model.default_tag = 0x00EE
    return model


def slot(model, key):
    buckets, _, (sub_table, way) = model.mac_find(key)
    return sub_table * 4 + way, buckets[sub_table]


def state(model):
    return model.apply(RegisterRead(address_of("QUARANTINE_STATE"))).data


class WordTest(unittest.TestCase):
    def test_copies_in_the_spare_bits(self):
        plain = mac_data(KEY, 0x3003)
        flagged = mac_data(KEY, 0x3003, quarantine=True)
        self.assertEqual(flagged ^ plain, 0x1F << 77)
        self.assertEqual(flagged >> 82, 0)
        self.assertEqual((mac_flag(plain), mac_flag(flagged)), (False, True))
        self.assertEqual(mac_data(KEY, 0x3003, True, False), plain)

    def test_no_double_error_fakes_or_hides_a_flag(self):
        # a double-bit error moves at most two of the five copies, so 0 or 1 becomes at most 2 and 5 at least 3
        words = {False: [MAC_CODE.encode(0), MAC_CODE.encode(mac_data(KEY, 0x3003))],
                 True: [MAC_CODE.encode(mac_data(KEY, 0x3003, quarantine=True))]}
        for flag, encoded in words.items():
            for word in encoded:
                for first, second in itertools.combinations(range(MAC_CODE.width), 2):
                    bad = word ^ (1 << first) ^ (1 << second)
                    self.assertEqual(MAC_CODE.decode(bad)[1], UNCORRECTABLE)
                    self.assertEqual(hidden_flag(bad), flag, (flag, first, second))
                    self.assertEqual(flag_votes(bad) >= 3, flag)


class MergeTest(unittest.TestCase):
    def test_flag_wins_over_every_list(self):
        model = loaded()
        for value in (PRECEDENCE_RESET, 0x0A1, 0x004, 0x001, 0, 0xFFF, KEEP | 0x2A3, KEEP):
            model.apply(PrecedenceWrite(value))
            self.assertEqual(model.lookup(STATION), (9, 0x3003, SOURCE_QUARANTINE), hex(value))

    def test_unflagged_binding_keeps_its_list_place(self):
        model = loaded(quarantine=False)
        self.assertEqual(model.lookup(STATION), (9, 0x3003, SOURCE_MAC))
        model.apply(PrecedenceWrite(0x004))
        self.assertEqual(model.lookup(STATION), (9, 0x4004, SOURCE_IPV4))

    def test_hit_counts_a_quarantined_binding(self):
        model = loaded()
        model.lookup(STATION)
        self.assertEqual(model.last_hit[0], ("mac", KEY))

    def test_double_error_in_an_empty_slot(self):
        # an unbound station whose bucket holds the bad word keeps its prefix tag
        model = loaded()
        generator = random.Random(4)
        other = preimage(model.hash.matrices, model.hash.buckets(KEY), generator)
        index, address = slot(model, KEY)
        empty = index ^ 1
        for bits in ((77, 78), (3, 70), (82, 89)):
            model.corrupt(MAC, empty, address, (1 << bits[0]) | (1 << bits[1]))
            station = descriptor(vlan=other >> 48, mac=other & ((1 << 48) - 1), ipv4=0x0A000001)
            self.assertEqual(model.lookup(station), (0, 0x4004, SOURCE_IPV4), bits)
            self.assertEqual(model.lookup(STATION), (9, 0x3003, SOURCE_QUARANTINE), bits)
            model.apply(PrecedenceWrite(0x003))
            self.assertEqual(model.lookup(station), (0, 0x00EE, SOURCE_ERROR), bits)
            model.apply(PrecedenceWrite(PRECEDENCE_RESET))
            model.corrupt(MAC, empty, address, (1 << bits[0]) | (1 << bits[1]))

    def test_double_error_in_an_unflagged_binding(self):
        model = loaded(quarantine=False)
        index, address = slot(model, KEY)
        model.corrupt(MAC, index, address, (1 << 60) | (1 << 77))
        self.assertEqual(model.lookup(STATION), (9, 0x4004, SOURCE_IPV4))
        model.apply(PrecedenceWrite(0x003))
        self.assertEqual(model.lookup(STATION), (9, 0x00EE, SOURCE_ERROR))
        model.apply(PrecedenceWrite(0x001))
        self.assertEqual(model.lookup(STATION), (9, 0x1001, 1))

    def test_double_error_in_a_flagged_binding(self):
        for bits in ((77, 81), (79, 80), (0, 85)):
            model = loaded()
            index, address = slot(model, KEY)
            model.corrupt(MAC, index, address, (1 << bits[0]) | (1 << bits[1]))
            self.assertEqual(model.lookup(STATION), (9, 0x00EE, SOURCE_ERROR), bits)
            model.apply(PrecedenceWrite(0x001))
            self.assertEqual(model.lookup(STATION), (9, 0x00EE, SOURCE_ERROR), bits)

            # bit 12 keeps the error in its list place, where a hit ahead of it or behind it answers
            model.apply(PrecedenceWrite(KEEP | PRECEDENCE_RESET))
            self.assertEqual(model.lookup(STATION), (9, 0x4004, SOURCE_IPV4), bits)
            model.apply(PrecedenceWrite(KEEP | 0x003))
            self.assertEqual(model.lookup(STATION), (9, 0x00EE, SOURCE_ERROR), bits)
            model.apply(PrecedenceWrite(KEEP | 0x001))
            self.assertEqual(model.lookup(STATION), (9, 0x1001, 1), bits)
            model.apply(PrecedenceWrite(KEEP | 0x000))
            self.assertEqual(model.lookup(STATION), (9, 0x00EE, SOURCE_DEFAULT), bits)

    def test_hidden_binding_under_another_station_hit(self):
        # a hit on the station's own unflagged binding answers by the list even beside a hidden word
        model = loaded(quarantine=False)
        generator = random.Random(5)
        other = preimage(model.hash.matrices, model.hash.buckets(KEY), generator)
        write = model.apply(MacInsert(*parts(other), 0x3333, True)).writes[0]
        model.corrupt(MAC, write.index, write.address, (1 << 78) | (1 << 79))
        self.assertEqual(model.lookup(STATION), (9, 0x3003, SOURCE_MAC))
        model.apply(PrecedenceWrite(0x004))
        self.assertEqual(model.lookup(STATION), (9, 0x4004, SOURCE_IPV4))
        model.apply(MacDelete(*parts(KEY)))
        self.assertEqual(model.lookup(STATION), (9, 0x00EE, SOURCE_ERROR))

    def test_single_error_in_a_copy_is_corrected(self):
        for flag in (True, False):
            model = loaded(quarantine=flag)
            index, address = slot(model, KEY)
            for bit in FLAG_BITS:
                model.corrupt(MAC, index, address, 1 << bit)
                self.assertEqual(model.lookup(STATION).source, SOURCE_QUARANTINE if flag else SOURCE_MAC, bit)
                model.corrupt(MAC, index, address, 1 << bit)
            self.assertEqual(model.corrected[MAC], 5)

    def test_injected_copy_error_and_write_back(self):
        model = Model()
        model.apply(ErrorInject(MAC, (79,)))
        write = model.apply(MacInsert(*parts(KEY), 0x3003, True)).writes[0]
        self.assertEqual(MAC_CODE.decode(write.word)[1], CORRECTED)
        self.assertEqual(model.lookup(STATION).source, SOURCE_QUARANTINE)
        self.assertEqual(state(model), 1)
        outcome = model.apply(WriteBack(MAC, write.index * 1024 + write.address))
        self.assertEqual(outcome.writes[0].word, MAC_CODE.encode(mac_data(KEY, 0x3003, quarantine=True)))
        self.assertEqual(state(model), 1)


class UpdateTest(unittest.TestCase):
    def test_reinsert_replaces_tag_and_flag_in_place(self):
        model = Model()
        first = model.apply(MacInsert(*parts(KEY), 0x3003)).writes[0]
        self.assertEqual(state(model), 0)
        for tag, flag, count in ((0x3004, True, 1), (0x3005, True, 1), (0x3006, False, 0), (0x3007, True, 1)):
            outcome = model.apply(MacInsert(*parts(KEY), tag, flag))
            self.assertEqual((outcome.status, outcome.holes, outcome.moved), (DONE, 2, False))
            write = outcome.writes[0]
            self.assertEqual((write.index, write.address), (first.index, first.address))
            self.assertEqual(write.data, mac_data(KEY, tag, quarantine=flag))
            self.assertEqual((state(model), model.bindings), (count, 1))
        self.assertEqual(model.lookup(STATION), (9, 0x3007, SOURCE_QUARANTINE))

    def test_relocation_moves_the_flag(self):
        model = Model()
        mover = colliding(1, (17, 513, 77), seed=2)[0]
        keys = colliding(12)
        model.apply(MacInsert(*parts(mover), 0x0777, True))
        for key in keys[:11]:
            model.apply(MacInsert(*parts(key), 0x55, key == keys[4]))
        self.assertEqual(state(model), 2)
        outcome = model.apply(MacInsert(*parts(keys[11]), 0x0888, True))
        self.assertTrue(outcome.moved)
        moved, placed = outcome.writes
        self.assertEqual((moved.index, moved.address, moved.data), (8, 77, mac_data(mover, 0x0777, quarantine=True)))
        self.assertEqual(state(model), 3)
        self.assertEqual(model.lookup(descriptor(vlan=mover >> 48, mac=mover & ((1 << 48) - 1))).source,
                         SOURCE_QUARANTINE)

    def test_count_through_deletes_and_aging(self):
        model = Model()
        keys = [KEY + number for number in range(6)]
        for number, key in enumerate(keys):
            model.apply(MacInsert(*parts(key), number, number % 2 == 0))
        self.assertEqual(state(model), 3)
        self.assertEqual(model.apply(MacDelete(*parts(keys[0]))).status, DONE)
        self.assertEqual(model.apply(MacDelete(*parts(keys[1]))).status, DONE)
        self.assertEqual(model.apply(MacDelete(*parts(keys[0]))).status, ABSENT)
        self.assertEqual(state(model), 2)

        # an aging delete removes an unflagged binding and is cancelled on a flagged one
        self.assertEqual(model.apply(AgingDelete(*parts(keys[3]))).status, DONE)
        outcome = model.apply(AgingDelete(*parts(keys[2])))
        self.assertEqual((outcome.status, outcome.holes, outcome.write_hole, outcome.writes),
                         (CANCELLED, 1, False, []))
        self.assertEqual((state(model), model.bindings), (2, 3))
        self.assertEqual(model.apply(AgingDelete(*parts(keys[3]))).status, ABSENT)

        # dr-q1: the flag set between the scrub read and the aging delete's plan
        model.apply(MacInsert(*parts(keys[5]), 0x55, True))
        model.apply(HitWrite(0, *parts(keys[5]), 0))
        self.assertEqual(model.apply(AgingDelete(*parts(keys[5]))).status, CANCELLED)
        self.assertEqual((state(model), model.bindings), (3, 3))

        # core reset
        self.assertEqual(state(Model()), 0)

    def test_count_against_a_reference(self):
        generator = random.Random(12)
        model = Model()
        reference = {}
        keys = [generator.getrandbits(60) for _ in range(300)]
        keys += colliding(14, (40, 41, 42), seed=3)
        for step in range(4000):
            key = generator.choice(keys)
            kind = generator.random()
            if kind < 0.55:
                flag = generator.random() < 0.4
                if model.apply(MacInsert(*parts(key), step & 0xFFFF, flag)).status == DONE:
                    reference[key] = flag
            elif kind < 0.8:
                model.apply(MacDelete(*parts(key)))
                reference.pop(key, None)
            else:
                if model.apply(AgingDelete(*parts(key))).status == DONE:
                    self.assertFalse(reference.pop(key))
            if step % 400 == 0:
                model.apply(ErrorInject(MAC, (generator.choice(FLAG_BITS),)))
            self.assertEqual(state(model), sum(reference.values()), step)
        self.assertEqual(model.bindings, len(reference))


class RegisterTest(unittest.TestCase):
    def test_precedence_bit_12(self):
        model = Model()
        read = RegisterRead(address_of("PRECEDENCE"))
        self.assertEqual(model.apply(read).data, 0x2A3)
        model.apply(RegisterWrite(address_of("PRECEDENCE"), 0xFFFFFFFF))
        self.assertEqual(model.apply(read).data, 0x1FFF)
        model.apply(RegisterWrite(address_of("PRECEDENCE"), 0x2A3))
        self.assertEqual(model.apply(read).data, 0x2A3)
        self.assertEqual(decode_command(encode_command(PrecedenceWrite(0x12A3))), PrecedenceWrite(0x12A3))
        self.assertEqual(parse_command(format_command(PrecedenceWrite(0x12A3)).split()), PrecedenceWrite(0x12A3))

    def test_quarantine_state_is_read_only(self):
        model = loaded()
        outcome = model.apply(RegisterWrite(address_of("QUARANTINE_STATE"), 0))
        self.assertEqual((outcome.status, outcome.holes, outcome.write_hole), ("refused", 0, False))
        self.assertEqual(address_of("QUARANTINE_STATE"), 0x001C)
        self.assertEqual(state(model), 1)


class WireTest(unittest.TestCase):
    def test_flags_byte(self):
        command = MacInsert(0x123, 0x0A0B0C0D0E0F, 0xBEEF, True)
        self.assertEqual(encode_command(command).hex(), "0101230a0b0c0d0e0fbeef01")
        self.assertEqual(encode_command(MacInsert(0x123, 0x0A0B0C0D0E0F, 0xBEEF)).hex(), "0101230a0b0c0d0e0fbeef00")
        self.assertEqual(decode_command(encode_command(command)), command)

    def test_reserved_flag_bits_are_refused(self):
        for flags in (0x02, 0x03, 0x80, 0xFF):
            wire = bytes.fromhex("0101230a0b0c0d0e0fbeef") + bytes([flags])
            command = decode_command(wire)
            outcome = Model().apply(command)
            self.assertEqual((outcome.status, outcome.holes, outcome.write_hole), ("refused", 0, False), hex(flags))
            self.assertEqual(format_command(command), f"raw {wire.hex()}")

    def test_delete_ignores_the_flags_byte(self):
        wire = bytes.fromhex("0201230a0b0c0d0e0f0000ff")
        self.assertEqual(decode_command(wire), MacDelete(0x123, 0x0A0B0C0D0E0F))

    def test_text(self):
        self.assertEqual(format_command(MacInsert(0x123, 0xA, 0xBEEF, True)), "mac_insert 123 00000000000a beef 1")
        self.assertEqual(format_command(MacInsert(0x123, 0xA, 0xBEEF)), "mac_insert 123 00000000000a beef")
        self.assertEqual(parse_command("mac_insert 123 a beef".split()), MacInsert(0x123, 0xA, 0xBEEF))
        self.assertEqual(parse_command("mac_insert 123 a beef 0".split()), MacInsert(0x123, 0xA, 0xBEEF))
        parsed = parse_command("mac_insert 123 a beef 1".split())
        self.assertIs(parsed.quarantine, True)
        for bad in ("mac_insert 123 a beef 2", "mac_insert 123 a", "mac_insert 123 a beef 1 0"):
            with self.assertRaises(ValueError):
                parse_command(bad.split())


if __name__ == "__main__":
    unittest.main()
