import filecmp
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

from support import REPOSITORY
from ermine_model.core import Model
from ermine_model.hashing import hash_matrices
from ermine_model.slots import DescriptorSlot, ResultSlot
from ermine_model.text import parse_command
from ermine_model.words import CODES, GROUPS

CASES = REPOSITORY / "tests" / "cases" / "model"
FILES = ("registers.txt", "tables.txt", "cases.txt", "counters.txt")


def lines(path):
    with open(path) as stream:
        return [line.split() for line in stream if line.strip() and not line.startswith("#")]


def load(directory):
    rows = [None] * 30
    registers = {}
    for fields in lines(directory / "registers.txt"):
        if fields[0] == "hash":
            rows[int(fields[1])] = int(fields[2], 16)
        else:
            registers[fields[0]] = int(fields[1], 16)
    model = Model(hash_matrices(rows))
    model.precedence = registers.pop("precedence")
    model.default_tag = registers.pop("default_tag")
    if registers:
        raise ValueError(f"unknown registers {sorted(registers)}")
    for table, index, address, word in lines(directory / "tables.txt"):
        if table == "port":
            model.port[int(address, 16)] = int(word, 16)
        else:
            model.ram[table][int(index, 16)][int(address, 16)] = int(word, 16)
    return model


class VectorTest(unittest.TestCase):
    def test_committed_vectors_match_generator(self):
        with tempfile.TemporaryDirectory() as scratch:
            subprocess.run([sys.executable, str(CASES / "generate_lookup_cases.py"), "--output", scratch], check=True)
            for name in FILES:
                self.assertTrue(filecmp.cmp(Path(scratch) / name, CASES / "lookup" / name, shallow=False), name)
            updates = Path(scratch) / "updates.txt"
            subprocess.run([sys.executable, str(CASES / "generate_update_cases.py"), "--output", str(updates)],
                           check=True)
            self.assertTrue(filecmp.cmp(updates, CASES / "updates" / "updates.txt", shallow=False))

    def test_update_replay_from_file(self):
        model = Model()
        outcome = None
        expected = []
        for fields in lines(CASES / "updates" / "updates.txt") + [["cmd"]]:
            if fields[0] == "cmd":
                if outcome is not None:
                    actual = [["out", outcome.status, str(outcome.holes), str(int(outcome.write_hole))]]
                    actual += [["wr", write.table, f"{write.index:x}", f"{write.address:x}",
                                f"{write.word:0{-(-CODES[write.table].width // 4)}x}"] for write in outcome.writes]
                    self.assertEqual(actual, expected, command)
                if len(fields) > 1:
                    command = parse_command(fields[1:])
                    outcome = model.apply(command)
                    expected = []
            else:
                expected.append(fields)

    def test_replay_from_files(self):
        model = load(CASES / "lookup")
        cases = lines(CASES / "lookup" / "cases.txt")
        self.assertGreaterEqual(len(cases), 300)
        for lane, slot, expected in cases:
            descriptor = DescriptorSlot.unpack(int(slot, 16)).descriptor()
            result = model.lookup(descriptor)
            self.assertEqual(ResultSlot.unpack(int(expected, 16)), ResultSlot(1, *result), slot)
        counters = {fields[0]: (int(fields[1]), int(fields[2])) for fields in lines(CASES / "lookup" / "counters.txt")}
        self.assertEqual(counters, {table: (model.corrected[table], model.uncorrectable[table]) for table in GROUPS})

    def test_replay_detects_a_changed_word(self):
        model = load(CASES / "lookup")
        port = [int(fields[2], 16) for fields in lines(CASES / "lookup" / "tables.txt") if fields[0] == "port"][0]
        model.port[port] = 0
        mismatches = 0
        for lane, slot, expected in lines(CASES / "lookup" / "cases.txt"):
            result = model.lookup(DescriptorSlot.unpack(int(slot, 16)).descriptor())
            mismatches += ResultSlot.unpack(int(expected, 16)) != ResultSlot(1, *result)
        self.assertGreater(mismatches, 0)


if __name__ == "__main__":
    unittest.main()
