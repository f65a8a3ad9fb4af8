import io
import random
import tempfile
import unittest

import support  # noqa: F401
from ermine_model.check import LogError, check, main
from ermine_model.core import MacInsert, Model, PrecedenceWrite, VlanWrite
from ermine_model.slots import DESCRIPTOR_DATA, RESULT_DATA, DescriptorSlot, Gap, ResultSlot
from ermine_model.text import format_command


def build_log(seed=3):
    # two lanes of lookups with updates recorded between them, answered by a reference model
    generator = random.Random(seed)
    model = Model()
    lines = []
    results = [[], []]
    sequences = [100, 500]
    issued = [None, None]
    keys = [(generator.getrandbits(12), generator.getrandbits(48)) for _ in range(8)]
    for step in range(300):
        if step % 17 == 5:
            vlan, mac = generator.choice(keys)
            command = generator.choice((MacInsert(vlan, mac, generator.getrandbits(16)),
                                        VlanWrite(vlan, generator.getrandbits(16)), PrecedenceWrite(0x0A2)))
            model.apply(command)
            record = ["-" if value is None else f"{value:x}" for value in issued]
            lines.append(f"hole {record[0]} {record[1]} {format_command(command)}")
            continue
        lane = generator.randrange(2)
        if step % 41 == 0:
            lines.append(f"gap {lane} {sequences[lane]:x}")
            result = model.gap(sequences[lane])
        else:
            vlan, mac = generator.choice(keys)
            slot = DescriptorSlot(DESCRIPTOR_DATA, generator.randrange(48), vlan, mac, 0, sequences[lane])
            lines.append(f"lookup {lane} {slot.pack():030x}")
            result = model.lookup(slot.descriptor())
        results[lane].append(ResultSlot(RESULT_DATA, *result).pack())
        issued[lane] = sequences[lane]
        sequences[lane] = (sequences[lane] + 1) % 512
    for lane in range(2):
        lines += [f"result {lane} {slot:09x}" for slot in results[lane]]
    lines += [f"counters mac {model.corrected['mac']} {model.uncorrectable['mac']}"]
    return lines


class CheckTest(unittest.TestCase):
    def test_matching_log_passes(self):
        output = io.StringIO()
        self.assertEqual(check(build_log(), output), 0)
        self.assertIn("0 mismatches", output.getvalue())

    def test_wrong_tag_fails(self):
        lines = build_log()
        index = next(i for i, line in enumerate(lines) if line.startswith("result 1"))
        slot = ResultSlot.unpack(int(lines[index].split()[2], 16))
        lines[index] = f"result 1 {ResultSlot(slot.kind, slot.sequence, slot.tag ^ 1, slot.source).pack():09x}"
        self.assertEqual(check(lines, io.StringIO()), 1)

    def test_update_at_the_wrong_point_fails(self):
        slots = [DescriptorSlot(DESCRIPTOR_DATA, 1, 7, 0xABC, 0, sequence).pack() for sequence in range(4)]
        answers = [ResultSlot(RESULT_DATA, sequence, 0x0CAB if sequence >= 2 else 0, 3 if sequence >= 2 else 0)
                   for sequence in range(4)]
        for record, mismatches in (("1", 0), ("2", 1), ("0", 1)):
            lines = [f"lookup 0 {slot:030x}" for slot in slots]
            lines.append(f"hole {record} - mac_insert 7 abc cab")
            lines += [f"result 0 {answer.pack():09x}" for answer in answers]
            self.assertEqual(check(lines, io.StringIO()), mismatches, record)

    def test_missing_result_fails(self):
        self.assertGreater(check(build_log()[:-2], io.StringIO()), 0)

    def test_bad_logs_cannot_pass(self):
        for lines in ([], ["# nothing"], ["lookup 0 zz"], ["frobnicate 1"], ["hole - - mac_delete 1 2"],
                      ["result 0 123456789"]):
            with self.assertRaises(LogError):
                check(lines, io.StringIO())
        with tempfile.NamedTemporaryFile("w", suffix=".log") as stream:
            stream.write("lookup 0 0\n")
            stream.flush()
            self.assertEqual(main([stream.name]), 2)


if __name__ == "__main__":
    unittest.main()
