import random
import unittest

from support import descriptor, longest_match
from ermine_model.core import (PRECEDENCE_RESET, REFUSED, DefaultTagWrite, ErrorInject, MacInsert, Model, PortWrite,
                               PrecedenceWrite, PrefixDelete, PrefixInsert, VlanWrite, precedence_order)
from ermine_model.secded import MAC_CODE, NODE_CODE
from ermine_model.slots import SOURCE_DEFAULT, SOURCE_ERROR, SOURCE_IPV4, SOURCE_MAC, SOURCE_PORT, SOURCE_VLAN
from ermine_model.words import LEAF, MAC, NODE, RECORD, TRIE, VLAN

PACKET = descriptor(port=3, vlan=100, mac=0x00163E112233, ipv4=0x0A010203, sequence=42)


def loaded_model():
    model = Model()
    model.apply(PortWrite(3, 0x1001))
    model.apply(VlanWrite(100, 0x2002))
    model.apply(MacInsert(100, 0x00163E112233, 0x3003))
    model.apply(PrefixInsert(0x0A000000, 8, 0x4004))
    return model


class PrecedenceTest(unittest.TestCase):
    def test_reset_order(self):
        self.assertEqual(precedence_order(PRECEDENCE_RESET), [SOURCE_MAC, SOURCE_IPV4, SOURCE_VLAN, SOURCE_PORT])

    def test_empty_tables_give_default(self):
        model = Model()
        self.assertEqual(model.lookup(PACKET), (42, 0, SOURCE_DEFAULT))
        model.apply(DefaultTagWrite(0xD00D))
        self.assertEqual(model.lookup(PACKET), (42, 0xD00D, SOURCE_DEFAULT))

    def test_first_hit_in_order_wins(self):
        model = loaded_model()
        self.assertEqual(model.lookup(PACKET), (42, 0x3003, SOURCE_MAC))
        expected = {SOURCE_PORT: 0x1001, SOURCE_VLAN: 0x2002, SOURCE_MAC: 0x3003, SOURCE_IPV4: 0x4004}
        for source, tag in expected.items():
            model.apply(PrecedenceWrite(source | 0o7000))
            self.assertEqual(model.lookup(PACKET), (42, tag, source))

    def test_disabled_positions(self):
        model = loaded_model()
        model.apply(PrecedenceWrite(0))
        self.assertEqual(model.lookup(PACKET).source, SOURCE_DEFAULT)
        model.apply(PrecedenceWrite(0o3401))
        self.assertEqual(model.lookup(PACKET).source, SOURCE_PORT)
        model.apply(PrecedenceWrite(0o3450))
        self.assertEqual(model.lookup(PACKET).source, SOURCE_DEFAULT)

    def test_port_range_and_valid(self):
        model = loaded_model()
        model.apply(PrecedenceWrite(SOURCE_PORT))
        self.assertEqual(model.lookup(descriptor(port=4)).source, SOURCE_DEFAULT)
        self.assertEqual(model.lookup(descriptor(port=51)).source, SOURCE_DEFAULT)
        model.apply(PortWrite(3, 0x1001, valid=False))
        self.assertEqual(model.lookup(PACKET).source, SOURCE_DEFAULT)
        outcome = model.apply(PortWrite(48, 1))
        self.assertEqual((outcome.status, outcome.holes, outcome.write_hole), (REFUSED, 0, False))


class TrieTest(unittest.TestCase):
    def check_all(self, model, prefixes, generator, count=300):
        model.apply(PrecedenceWrite(SOURCE_IPV4))
        probes = [generator.getrandbits(32) for _ in range(count)]
        probes += [value | generator.getrandbits(32 - length) if length < 32 else value
                   for value, length in prefixes]
        for address in probes:
            tag = longest_match(prefixes, address)
            result = model.lookup(descriptor(ipv4=address))
            if tag is None:
                self.assertEqual(result.source, SOURCE_DEFAULT, hex(address))
            else:
                self.assertEqual((result.tag, result.source), (tag, SOURCE_IPV4), hex(address))

    def test_random_churn_against_reference(self):
        generator = random.Random(21)
        model = Model()
        prefixes = {}
        bases = [generator.getrandbits(32) for _ in range(6)]
        for step in range(2000):
            length = generator.choice((0, 1, 7, 8, 9, 10, 16, 23, 24, 31, 32) + tuple(range(11, 33)))
            base = generator.choice(bases) ^ (generator.getrandbits(8) << generator.randrange(25))
            value = base & ((0xFFFFFFFF << (32 - length)) & 0xFFFFFFFF)
            if (value, length) in prefixes and generator.random() < 0.6:
                self.assertEqual(model.apply(PrefixDelete(value, length)).status, "done")
                del prefixes[(value, length)]
            else:
                tag = generator.getrandbits(16)
                status = model.apply(PrefixInsert(base, length, tag)).status
                if len(prefixes) == 1024 and (value, length) not in prefixes:
                    self.assertEqual(status, "full")
                    continue
                self.assertEqual(status, "done")
                prefixes[(value, length)] = tag
            if step % 250 == 249:
                self.check_all(model, prefixes, generator)
        self.check_all(model, prefixes, generator)

    def test_root_prefix(self):
        model = Model()
        model.apply(PrefixInsert(0xFFFFFFFF, 0, 0x0BAD))
        model.apply(PrecedenceWrite(SOURCE_IPV4))
        self.assertEqual(model.lookup(descriptor(ipv4=0x12345678)).tag, 0x0BAD)
        model.apply(PrefixInsert(0x12345678, 32, 0x0600D))
        self.assertEqual(model.lookup(descriptor(ipv4=0x12345678)).tag, 0x600D)
        self.assertEqual(model.lookup(descriptor(ipv4=0x12345679)).tag, 0x0BAD)


class ErrorTest(unittest.TestCase):
    def test_single_bit_vlan_error_is_corrected_and_counted(self):
        model = Model()
        model.apply(ErrorInject(VLAN, (23,)))
        model.apply(VlanWrite(100, 0x2002))
        model.apply(PrecedenceWrite(SOURCE_VLAN))
        for count in range(1, 4):
            self.assertEqual(model.lookup(PACKET), (42, 0x2002, SOURCE_VLAN))
            self.assertEqual((model.corrected[VLAN], model.uncorrectable[VLAN]), (count, 0))

    def test_injection_hits_only_the_next_write(self):
        model = Model()
        model.apply(ErrorInject(VLAN, (4,)))
        first = model.apply(VlanWrite(1, 0x10)).writes[0]
        second = model.apply(VlanWrite(2, 0x20)).writes[0]
        self.assertEqual(first.word & 0x3FFFF, first.data ^ (1 << 4))
        self.assertEqual(second.word & 0x3FFFF, second.data)

    def test_double_bit_error_is_reported(self):
        model = Model()
        model.apply(DefaultTagWrite(0x00EE))
        model.apply(ErrorInject(VLAN, (0, 9)))
        model.apply(VlanWrite(100, 0x2002))
        self.assertEqual(model.lookup(PACKET), (42, 0x00EE, SOURCE_ERROR))
        self.assertEqual((model.corrected[VLAN], model.uncorrectable[VLAN]), (0, 1))

        # a lower source that hits still answers
        model.apply(PortWrite(3, 0x1001))
        self.assertEqual(model.lookup(PACKET), (42, 0x1001, SOURCE_PORT))

        # an error in a disabled source is not reported
        model.apply(PortWrite(3, 0x1001, valid=False))
        model.apply(PrecedenceWrite(SOURCE_MAC))
        self.assertEqual(model.lookup(PACKET).source, SOURCE_DEFAULT)

    def test_mac_error_in_other_way_does_not_hide_a_hit(self):
        model = loaded_model()
        buckets = model.hash.buckets(PACKET.key)
        model.corrupt(MAC, 2 * 4 + 3, buckets[2], 0b11)
        self.assertEqual(model.lookup(PACKET), (42, 0x3003, SOURCE_MAC))
        self.assertEqual(model.uncorrectable[MAC], 1)

        # the binding itself is hit by a double error
        outcome = model.apply(MacInsert(100, 0x00163E112233, 0x3004))
        write = outcome.writes[0]
        model.corrupt(MAC, write.index, write.address, (1 << 89) | (1 << 60))
        self.assertEqual(model.lookup(PACKET), (42, 0x4004, SOURCE_IPV4))
        model.apply(PrecedenceWrite(SOURCE_MAC))
        self.assertEqual(model.lookup(PACKET), (42, 0, SOURCE_ERROR))
        self.assertEqual(model.uncorrectable[MAC], 5)

    def test_mac_counter_counts_words(self):
        model = loaded_model()
        write = model.apply(MacInsert(100, 0x00163E112233, 0x3003)).writes[0]
        for way in range(4):
            model.corrupt(MAC, write.index - write.index % 4 + way, write.address, 1 << (10 + way))
        self.assertEqual(model.lookup(PACKET), (42, 0x3003, SOURCE_MAC))
        self.assertEqual((model.corrected[MAC], model.uncorrectable[MAC]), (4, 0))
        self.assertEqual(model.error_address[MAC], ((write.index - write.index % 4 + 3) * 1024 + write.address, False))

    def test_every_single_bit_of_a_mac_word(self):
        model = loaded_model()
        write = model.apply(MacInsert(100, 0x00163E112233, 0x3003)).writes[0]
        for bit in range(MAC_CODE.width):
            model.corrupt(MAC, write.index, write.address, 1 << bit)
            self.assertEqual(model.lookup(PACKET), (42, 0x3003, SOURCE_MAC), f"bit {bit}")
            model.corrupt(MAC, write.index, write.address, 1 << bit)
        self.assertEqual(model.corrected[MAC], MAC_CODE.width)

    def test_trie_node_error_on_the_path(self):
        model = loaded_model()
        model.apply(PrefixInsert(0x0A010000, 16, 0x4016))
        model.apply(PrecedenceWrite(SOURCE_IPV4))
        self.assertEqual(model.lookup(PACKET).tag, 0x4016)

        # an uncorrectable node below the /8 hides the shorter match too
        model.corrupt(NODE, 12, 0, 0b101)
        self.assertEqual(model.lookup(PACKET).source, SOURCE_ERROR)
        self.assertEqual(model.lookup(descriptor(ipv4=0x0A800000)).tag, 0x4004)
        self.assertEqual(model.uncorrectable[TRIE], 1)
        self.assertEqual(model.error_address[TRIE], (12 * 1024, True))
        model.corrupt(NODE, 12, 0, 0b100)
        self.assertEqual(model.lookup(PACKET).tag, 0x4016)
        self.assertEqual(model.corrected[TRIE], 1)

    def test_leaf_and_record_errors(self):
        model = Model()
        model.apply(PrecedenceWrite(SOURCE_IPV4))
        outcome = model.apply(PrefixInsert(0xC0000201, 32, 0x0777))
        leaf = [write for write in outcome.writes if write.table == LEAF][0]
        record = [write for write in outcome.writes if write.table == RECORD][0]
        packet = descriptor(ipv4=0xC0000201)
        model.corrupt(LEAF, 0, leaf.address, 1 << 15)
        self.assertEqual(model.lookup(packet).tag, 0x0777)
        model.corrupt(LEAF, 0, leaf.address, 1 << 3)
        self.assertEqual(model.lookup(packet).source, SOURCE_ERROR)
        model.corrupt(LEAF, 0, leaf.address, (1 << 15) | (1 << 3))
        model.corrupt(RECORD, 0, record.address, (1 << 1) | (1 << 20))
        self.assertEqual(model.lookup(packet).source, SOURCE_ERROR)
        self.assertEqual((model.corrected[TRIE], model.uncorrectable[TRIE], model.uncorrectable[RECORD]), (1, 1, 1))

    def test_injection_bit_range(self):
        model = Model()
        model.apply(ErrorInject(VLAN, (24, 3)))
        self.assertEqual(model.apply(VlanWrite(1, 0x10)).writes[0].word & 0xFFFF, 0x18)
        with self.assertRaises(ValueError):
            model.apply(ErrorInject(VLAN, (1, 2, 3)))
        with self.assertRaises(ValueError):
            model.apply(ErrorInject(NODE, (1,)))

    def test_injection_register_holds_one_request(self):
        model = Model()
        model.apply(ErrorInject(VLAN, (3,)))
        model.apply(ErrorInject(RECORD, (3,)))
        self.assertEqual(model.apply(VlanWrite(1, 0x10)).writes[0].word & 0xFFFF, 0x10)
        self.assertEqual(model.apply(PrefixInsert(0, 8, 0x10)).writes[-1].word & 0xFFFF, 0x18)

    def test_trie_injection_takes_the_first_node_written(self):
        model = Model()
        model.apply(ErrorInject(TRIE, (39,)))
        outcome = model.apply(PrefixInsert(0, 32, 0x10))
        self.assertEqual([write.word >> 39 for write in outcome.writes if write.table == NODE], [1] + [0] * 31)
        model.apply(ErrorInject(TRIE, (39, 2)))
        write = model.apply(PrefixInsert(1, 32, 0x10)).writes[0]
        self.assertEqual((write.table, write.index, write.word ^ NODE_CODE.encode(write.data)), (NODE, 31, 1 << 39 | 0b100))


if __name__ == "__main__":
    unittest.main()
