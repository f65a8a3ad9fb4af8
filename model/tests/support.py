import sys
from pathlib import Path

MODEL = Path(__file__).resolve().parents[1]
REPOSITORY = MODEL.parent
if str(MODEL) not in sys.path:
    sys.path.insert(0, str(MODEL))

from ermine_model.slots import Descriptor  # noqa: E402


def descriptor(port=0, vlan=0, mac=0, ipv4=0, sequence=0):
    return Descriptor(port, vlan, mac, ipv4, sequence)


def longest_match(prefixes, address):
    best = None
    for (value, length), tag in prefixes.items():
        mask = (0xFFFFFFFF << (32 - length)) & 0xFFFFFFFF
        if address & mask == value and (best is None or length > best[0]):
            best = (length, tag)
    return None if best is None else best[1]
