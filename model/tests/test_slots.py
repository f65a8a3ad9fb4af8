import random
import unittest

import support  # noqa: F401
from ermine_model.crc import crc, crc6, crc8
from ermine_model.slots import (DESCRIPTOR_DATA, DESCRIPTOR_IDLE, RESULT_DATA, RESULT_STATUS, DescriptorSlot,
                                ResultSlot, SlotError)


def message(text):
    return int.from_bytes(text.encode(), "big"), 8 * len(text)


class CrcTest(unittest.TestCase):
    def test_catalogue_check_values(self):
        # CRC-8/SMBUS and CRC-6/CDMA2000-A share the bit order and have no final inversion
        self.assertEqual(crc(*message("123456789"), 0x07, 8, 0x00), 0xF4)
        self.assertEqual(crc(*message("123456789"), 0x27, 6, 0x3F), 0x0D)

    def test_residue_is_zero(self):
        generator = random.Random(5)
        for _ in range(200):
            body = generator.getrandbits(109)
            self.assertEqual(crc8((body << 8) | crc8(body, 109), 117), 0)
            body = generator.getrandbits(30)
            self.assertEqual(crc6((body << 6) | crc6(body, 30), 36), 0)

    def test_initial_value_matters(self):
        self.assertNotEqual(crc8(0, 109), 0)
        self.assertNotEqual(crc6(0, 30), 0)

    def test_table_agrees_with_bit_serial(self):
        def serial(value, width, polynomial, size, initial):
            register = initial
            for position in range(width - 1, -1, -1):
                feedback = (register >> (size - 1) ^ value >> position) & 1
                register = register << 1 & ((1 << size) - 1)
                if feedback:
                    register ^= polynomial
            return register

        generator = random.Random(6)
        for _ in range(2000):
            width = generator.choice((1, 7, 8, 9, 30, 64, 109, 117))
            value = generator.getrandbits(width)
            for polynomial, size, initial in ((0x07, 8, 0xFF), (0x03, 6, 0x3F), (0x1021, 16, 0xFFFF)):
                self.assertEqual(crc(value, width, polynomial, size, initial),
                                 serial(value, width, polynomial, size, initial))


class DescriptorSlotTest(unittest.TestCase):
    def test_field_positions(self):
        slot = DescriptorSlot(DESCRIPTOR_DATA, port=47, vlan=0xABC, mac=0x0123456789AB, ipv4=0xC0A80101,
                              sequence=0x155).pack()
        self.assertEqual(slot >> 115, 1)
        self.assertEqual(slot >> 109 & 0x3F, 47)
        self.assertEqual(slot >> 97 & 0xFFF, 0xABC)
        self.assertEqual(slot >> 49 & (1 << 48) - 1, 0x0123456789AB)
        self.assertEqual(slot >> 17 & 0xFFFFFFFF, 0xC0A80101)
        self.assertEqual(slot >> 8 & 0x1FF, 0x155)
        self.assertEqual(slot & 0xFF, crc8(slot >> 8, 109))

    def test_round_trip(self):
        generator = random.Random(7)
        for _ in range(300):
            fields = DescriptorSlot(DESCRIPTOR_DATA, generator.randrange(48), generator.getrandbits(12),
                                    generator.getrandbits(48), generator.getrandbits(32), generator.getrandbits(9))
            self.assertEqual(DescriptorSlot.unpack(fields.pack()), fields)

    def test_every_single_bit_error_is_rejected(self):
        slot = DescriptorSlot(DESCRIPTOR_IDLE, port=32, sequence=17).pack()
        DescriptorSlot.unpack(slot)
        for bit in range(117):
            with self.assertRaises(SlotError):
                DescriptorSlot.unpack(slot ^ (1 << bit))

    def test_reserved_type_is_rejected(self):
        body = (3 << 107) | 5
        with self.assertRaises(SlotError):
            DescriptorSlot.unpack((body << 8) | crc8(body, 109))

    def test_oversized_field_is_rejected(self):
        with self.assertRaises(SlotError):
            DescriptorSlot(DESCRIPTOR_DATA, vlan=4096).pack()


class ResultSlotTest(unittest.TestCase):
    def test_field_positions(self):
        slot = ResultSlot(RESULT_DATA, 0x1A5, 0xBEEF, 4).pack()
        self.assertEqual(slot >> 34, 1)
        self.assertEqual(slot >> 25 & 0x1FF, 0x1A5)
        self.assertEqual(slot >> 9 & 0xFFFF, 0xBEEF)
        self.assertEqual(slot >> 6 & 0x7, 4)
        self.assertEqual(slot & 0x3F, crc6(slot >> 6, 30))

    def test_round_trip_and_errors(self):
        generator = random.Random(11)
        for _ in range(100):
            fields = ResultSlot(generator.choice((RESULT_DATA, RESULT_STATUS)), generator.getrandbits(9),
                                generator.getrandbits(16), generator.getrandbits(3))
            slot = fields.pack()
            self.assertEqual(ResultSlot.unpack(slot), fields)
            with self.assertRaises(SlotError):
                ResultSlot.unpack(slot ^ (1 << generator.randrange(36)))


if __name__ == "__main__":
    unittest.main()
