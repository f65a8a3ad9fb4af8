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
SETS = ("", "keep", "unlisted")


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
            for folder in SETS:
                for name in FILES:
                    self.assertTrue(filecmp.cmp(Path(scratch) / folder / name, CASES / "lookup" / folder / name,
                                                shallow=False), f"{folder}/{name}")
            updates = Path(scratch) / "updates.txt"
            subprocess.run([sys.executable, str(CASES / "generate_update_cases.py"), "--output", str(updates)],
                           check=True)
            for name in ("updates.txt", "quarantine.txt"):
                self.assertTrue(filecmp.cmp(Path(scratch) / name, CASES / "updates" / name, shallow=False), name)

    def replay_updates(self, path):
        model = Model()
        outcome = None
        expected = []
        sources = set()
        for fields in lines(path) + [["cmd"]]:
            if fields[0] == "cmd":
                if outcome is not None:
                    actual = [["out", outcome.status, str(outcome.holes), str(int(outcome.write_hole))]]
                    actual += [["wr", write.table, f"{write.index:x}", f"{write.address:x}",
                                f"{write.word:0{-(-CODES[write.table].width // 4)}x}"] for write in outcome.writes]
                    if expected and expected[-1][0] == "quarantined":
                        actual.append(["quarantined", f"{model.quarantined:04x}"])
                    self.assertEqual(actual, expected, command)
                if len(fields) > 1:
                    command = parse_command(fields[1:])
                    outcome = model.apply(command)
                    sources.add(type(command).__name__ + str(getattr(command, "quarantine", "")))
                    expected = []
            else:
                expected.append(fields)
        return model, sources

    def test_update_replay_from_file(self):
        model, sources = self.replay_updates(CASES / "updates" / "updates.txt")
        self.assertIn("MacInsertTrue", sources)
        self.assertGreater(model.quarantined, 0)
        model, sources = self.replay_updates(CASES / "updates" / "quarantine.txt")
        self.assertLessEqual({"AgingDelete", "WriteBack", "MacInsertTrue", "MacInsertFalse"}, sources)
        self.assertIn(["out", "cancelled", "1", "0"], lines(CASES / "updates" / "quarantine.txt"))

    def replay_lookups(self, directory):
        model = load(directory)
        cases = lines(directory / "cases.txt")
        self.assertGreaterEqual(len(cases), 300)
        results = []
        for lane, slot, expected in cases:
            descriptor = DescriptorSlot.unpack(int(slot, 16)).descriptor()
            result = model.lookup(descriptor)
            self.assertEqual(ResultSlot.unpack(int(expected, 16)), ResultSlot(1, *result), slot)
            results.append(result)
        counters = {fields[0]: (int(fields[1]), int(fields[2])) for fields in lines(directory / "counters.txt")}
        self.assertEqual(counters, {table: (model.corrected[table], model.uncorrectable[table]) for table in GROUPS})
        return results

    def test_replay_from_files(self):
        sets = {folder: self.replay_lookups(CASES / "lookup" / folder) for folder in SETS}

        # every set has quarantine hits, and bit 12 changes only results of hidden bindings
        for results in sets.values():
            self.assertGreater(sum(result.source == 5 for result in results), 20)
        changed = [(main, keep) for main, keep in zip(sets[""], sets["keep"]) if main != keep]
        self.assertGreater(len(changed), 5)
        self.assertTrue(all(main.source == 7 and keep.source in (1, 2, 4) for main, keep in changed))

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
