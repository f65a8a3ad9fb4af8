from dataclasses import dataclass

from .secded import ENTRY_CODE, LEAF_CODE, MAC_CODE, NODE_CODE

VLAN = "vlan"
MAC = "mac"
NODE = "node"
LEAF = "leaf"
RECORD = "record"
TRIE = "trie"
TABLES = (VLAN, MAC, NODE, LEAF, RECORD)
CODES = {VLAN: ENTRY_CODE, MAC: MAC_CODE, NODE: NODE_CODE, LEAF: LEAF_CODE, RECORD: ENTRY_CODE}

# counter and injection groups, in the order of the table number t
GROUPS = (VLAN, MAC, TRIE, RECORD)
GROUP = {VLAN: VLAN, MAC: MAC, NODE: TRIE, LEAF: TRIE, RECORD: RECORD}

KEY_MASK = (1 << 60) - 1


def key_of(vlan, mac):
    return (vlan << 48) | mac


# vlan entries and prefix records: tag 15:0, valid 16, spare 17
def entry_data(tag, valid):
    return (int(valid) << 16) | tag


def entry_fields(data):
    return data & 0xFFFF, bool(data >> 16 & 1)


# mac slots: key 59:0, tag 75:60, valid 76, five copies of the quarantine flag 81:77
FLAG_SHIFT = 77
FLAG_COPIES = 5
FLAG_VOTE = 3


def mac_data(key, tag, valid=True, quarantine=False):
    copies = (1 << FLAG_COPIES) - 1 if quarantine else 0
    return (copies << FLAG_SHIFT) | (int(valid) << 76) | (tag << 60) | key


def mac_fields(data):
    return data & KEY_MASK, (data >> 60) & 0xFFFF, bool(data >> 76 & 1)


def mac_flag(data):
    # bit 77 of a corrected word; the engine writes every copy equal
    return bool(data >> FLAG_SHIFT & 1)


def flag_votes(word):
    # copies set in a raw word as read, before correction
    return bin(word >> FLAG_SHIFT & ((1 << FLAG_COPIES) - 1)).count("1")


def hidden_flag(word):
    return flag_votes(word) >= FLAG_VOTE


@dataclass
class Node:
    child0: int = 0
    child0_valid: bool = False
    child1: int = 0
    child1_valid: bool = False
    prefix: int = 0
    prefix_valid: bool = False

    def child(self, bit):
        return (self.child1, self.child1_valid) if bit else (self.child0, self.child0_valid)

    def set_child(self, bit, index, valid):
        if bit:
            self.child1, self.child1_valid = index, valid
        else:
            self.child0, self.child0_valid = index, valid

    def empty(self):
        return not (self.child0_valid or self.child1_valid or self.prefix_valid)


# trie nodes: child0 9:0, valid 10, child1 20:11, valid 21, prefix id 31:22, valid 32
def node_data(node):
    return (node.child0 | int(node.child0_valid) << 10 | node.child1 << 11 | int(node.child1_valid) << 21
            | node.prefix << 22 | int(node.prefix_valid) << 32)


def node_fields(data):
    return Node(data & 0x3FF, bool(data >> 10 & 1), data >> 11 & 0x3FF, bool(data >> 21 & 1),
                data >> 22 & 0x3FF, bool(data >> 32 & 1))


# depth 32 leaves: prefix id 9:0, valid 10
def leaf_data(node):
    return node.prefix | int(node.prefix_valid) << 10


def leaf_fields(data):
    return Node(prefix=data & 0x3FF, prefix_valid=bool(data >> 10 & 1))
