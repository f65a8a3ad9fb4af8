from dataclasses import dataclass

from .crc import crc6, crc8

DESCRIPTOR_BITS = 117
RESULT_BITS = 36

DESCRIPTOR_IDLE = 0
DESCRIPTOR_DATA = 1
DESCRIPTOR_SYNC = 2
DESCRIPTOR_RESERVED = 3

RESULT_IDLE = 0
RESULT_DATA = 1
RESULT_SYNC = 2
RESULT_STATUS = 3

SOURCE_DEFAULT = 0
SOURCE_PORT = 1
SOURCE_VLAN = 2
SOURCE_MAC = 3
SOURCE_IPV4 = 4
SOURCE_QUARANTINE = 5
SOURCE_ECHO = 6
SOURCE_ERROR = 7


class SlotError(ValueError):
    pass


@dataclass(frozen=True)
class Descriptor:
    port: int
    vlan: int
    mac: int
    ipv4: int
    sequence: int

    @property
    def key(self):
        return (self.vlan << 48) | self.mac


@dataclass(frozen=True)
class Gap:
    sequence: int


@dataclass(frozen=True)
class DescriptorSlot:
    kind: int
    port: int = 0
    vlan: int = 0
    mac: int = 0
    ipv4: int = 0
    sequence: int = 0

    def pack(self):
        for value, width in ((self.kind, 2), (self.port, 6), (self.vlan, 12), (self.mac, 48),
                             (self.ipv4, 32), (self.sequence, 9)):
            if not 0 <= value < (1 << width):
                raise SlotError(f"field value {value:#x} does not fit {width} bits")
        body = (self.kind << 107) | (self.port << 101) | (self.vlan << 89) | (self.mac << 41) \
            | (self.ipv4 << 9) | self.sequence
        return (body << 8) | crc8(body, 109)

    @classmethod
    def unpack(cls, slot):
        if not 0 <= slot < (1 << DESCRIPTOR_BITS):
            raise SlotError("descriptor slot wider than 117 bits")
        if crc8(slot >> 8, 109) != slot & 0xFF:
            raise SlotError("descriptor CRC-8 mismatch")
        kind = slot >> 115
        if kind == DESCRIPTOR_RESERVED:
            raise SlotError("reserved descriptor slot type")
        return cls(kind=kind, port=(slot >> 109) & 0x3F, vlan=(slot >> 97) & 0xFFF,
                   mac=(slot >> 49) & ((1 << 48) - 1), ipv4=(slot >> 17) & 0xFFFFFFFF,
                   sequence=(slot >> 8) & 0x1FF)

    def descriptor(self):
        return Descriptor(self.port, self.vlan, self.mac, self.ipv4, self.sequence)


@dataclass(frozen=True)
class ResultSlot:
    kind: int
    sequence: int
    tag: int
    source: int

    def pack(self):
        for value, width in ((self.kind, 2), (self.sequence, 9), (self.tag, 16), (self.source, 3)):
            if not 0 <= value < (1 << width):
                raise SlotError(f"field value {value:#x} does not fit {width} bits")
        body = (self.kind << 28) | (self.sequence << 19) | (self.tag << 3) | self.source
        return (body << 6) | crc6(body, 30)

    @classmethod
    def unpack(cls, slot):
        if not 0 <= slot < (1 << RESULT_BITS):
            raise SlotError("result slot wider than 36 bits")
        if crc6(slot >> 6, 30) != slot & 0x3F:
            raise SlotError("result CRC-6 mismatch")
        return cls(kind=slot >> 34, sequence=(slot >> 25) & 0x1FF, tag=(slot >> 9) & 0xFFFF,
                   source=(slot >> 6) & 0x7)
