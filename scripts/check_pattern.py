#!/usr/bin/env python3
"""Read the training pattern from the interface and the RTL package and check that no word boundary of it,
nor any slot across the step from zeros into it, reads as a slot with a good CRC on either link."""

import argparse
import itertools
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPOSITORY / "model"))

from ermine_model.crc import crc6, crc8  # noqa: E402

WORD_BITS = 9
FRAME_WORDS = 4
FRAME_BITS = WORD_BITS * FRAME_WORDS
LINKS = (("result", 4, 6), ("descriptor", 13, 8))
PACKAGE_WORDS = {"TRAINING_MARKER": 9, "TRAINING_STATE_FILL": 6, "TRAINING_TRANSITIONS": 9}


class PatternError(Exception):
    pass


def interface_words(path):
    text = Path(path).read_text()
    start = text.find("\nTraining pattern\n")
    if start < 0:
        raise PatternError(f"{path}: no Training pattern section")
    words = {}
    rules = 0
    for line in text[start:].splitlines()[3:]:
        if line.startswith("=="):
            rules += 1
            if rules == 3:
                break
            continue
        match = re.match(r"^(\d)\s+``([^`]+)``", line)
        if match:
            words[int(match.group(1))] = match.group(2).split()
    if sorted(words) != list(range(FRAME_WORDS)):
        raise PatternError(f"{path}: training pattern table has words {sorted(words)}, not 0 to 3")
    for number, tokens in words.items():
        for token in tokens:
            if not re.fullmatch(r"~?(a|l[0-3])|[01]+", token):
                raise PatternError(f"{path}: word {number} has an unknown symbol {token!r}")
    # the table groups bits in fours, so a token of several digits stands for several bits
    for number, tokens in words.items():
        expanded = []
        for token in tokens:
            expanded.extend(token if re.fullmatch(r"[01]+", token) else [token])
        if len(expanded) != WORD_BITS:
            raise PatternError(f"{path}: word {number} has {len(expanded)} bits, not {WORD_BITS}")
        words[number] = expanded
    return [words[number] for number in range(FRAME_WORDS)]


def package_words(path):
    text = Path(path).read_text()
    values = {}
    for name, width in PACKAGE_WORDS.items():
        match = re.search(rf"localparam\s+logic\s+\[{width - 1}:0\]\s+{name}\s*=\s*{width}'b([01_]+)\s*;", text)
        if not match:
            raise PatternError(f"{path}: no {width}-bit localparam {name}")
        bits = match.group(1).replace("_", "")
        if len(bits) != width:
            raise PatternError(f"{path}: {name} has {len(bits)} bits, not {width}")
        values[name] = bits
    return values


def compare(words, values):
    fixed = {
        "TRAINING_MARKER": "".join(words[0]),
        "TRAINING_STATE_FILL": "".join(words[2][3:]),
        "TRAINING_TRANSITIONS": "".join(words[3]),
    }
    problems = [f"{name} is {values[name]} in the package and {fixed[name]} in the interface"
                for name in PACKAGE_WORDS if values[name] != fixed[name]]
    if words[2][:3] != ["0", "a", "~a"]:
        problems.append(f"word 2 starts with {' '.join(words[2][:3])}, not 0 a ~a")
    return problems


def lane_frame(words, lane, state):
    bits = []
    for word in words:
        for token in word:
            if token in "01":
                bits.append(int(token))
                continue
            inverted = token.startswith("~")
            name = token.lstrip("~")
            value = state if name == "a" else (lane >> int(name[1])) & 1
            bits.append(value ^ inverted)
    return bits


def slot_value(streams, offset):
    value = 0
    for lane, stream in enumerate(streams):
        for position, bit in enumerate(stream[offset:offset + WORD_BITS]):
            value |= bit << (WORD_BITS * lane + WORD_BITS - 1 - position)
    return value


def good(value, lanes, crc_bits):
    body = value >> crc_bits
    width = lanes * WORD_BITS - crc_bits
    check = crc6(body, width) if crc_bits == 6 else crc8(body, width)
    return check == value & ((1 << crc_bits) - 1)


def boundaries(words, lanes, crc_bits):
    """Every slot that a receiver framed at any bit position reads, with where it was read."""
    for first, second in itertools.product((0, 1), repeat=2):
        streams = [lane_frame(words, lane, first) + lane_frame(words, lane, second) for lane in range(lanes)]
        for offset in range(FRAME_BITS):
            yield f"pattern, a = {first} then {second}, {offset} bits after the frame start", \
                slot_value(streams, offset)
    for state in (0, 1):
        streams = [[0] * FRAME_BITS + lane_frame(words, lane, state) for lane in range(lanes)]
        for offset in range(FRAME_BITS - WORD_BITS, FRAME_BITS + 1):
            yield f"zeros into the pattern, a = {state}, {FRAME_BITS - offset} bits of zeros", \
                slot_value(streams, offset)


def check(words):
    hits = []
    counts = {}
    for name, lanes, crc_bits in LINKS:
        counts[name] = 0
        for where, value in boundaries(words, lanes, crc_bits):
            counts[name] += 1
            if good(value, lanes, crc_bits):
                hits.append(f"{name} link: {where} reads {value:#0{lanes * WORD_BITS // 4 + 2}x} with a good "
                            f"CRC-{crc_bits}")
    return counts, hits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--interface", default=REPOSITORY / "doc" / "interface.rst")
    parser.add_argument("--package", default=REPOSITORY / "rtl" / "pkg" / "ermine_pkg.sv")
    arguments = parser.parse_args()
    try:
        words = interface_words(arguments.interface)
        problems = compare(words, package_words(arguments.package))
    except (OSError, PatternError) as error:
        print(f"FAIL {error}")
        return 1
    counts, hits = check(words)
    for line in problems + hits:
        print(f"FAIL {line}")
    if problems or hits:
        return 1
    for name, count in counts.items():
        print(f"{name} link: {count} slots read at every boundary, none with a good CRC")
    print("PASS training pattern")
    return 0


if __name__ == "__main__":
    sys.exit(main())
