import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

from support import REPOSITORY
from ermine_model.management import encode_command
from ermine_model.text import parse_command
from test_management import scenario

STORM_CHECK = REPOSITORY / "sim" / "tb" / "storm_check.py"
BOUND = 313


def timing(lines):
    # every status of the log as a command of one churn phase, ten cycles apart, at full lookup rate
    statuses = [line for line in lines if line.startswith("status ")]
    text = ["start 0 0.0 0 0 0 0", "phase churn 0 0.0 0 0 0 0"]
    for index, line in enumerate(statuses):
        write_hole = line.split()[3]
        cycle = 100 + 10 * index
        text.append(f"t {index} {cycle - 40} {cycle - 30} {cycle} {write_hole} 0 0")
    end = 100 + 10 * len(statuses)
    text.append(f"end {end} {end * 13.333:.1f} {end} {end} 0 0")
    return "\n".join(text) + "\n"


class StormCheckTest(unittest.TestCase):
    def run_check(self, lines, selftest=True):
        with tempfile.TemporaryDirectory() as folder:
            log, times = Path(folder) / "storm.events", Path(folder) / "storm.timing"
            log.write_text("\n".join(lines) + "\n")
            times.write_text(timing(lines))
            command = [sys.executable, str(STORM_CHECK), str(log), str(times), "--bound", str(BOUND), "--rate", "7.2",
                       "--lookup-rate", "72"]
            if selftest:
                command += ["--selftest", str(Path(folder) / "selftest")]
            run = subprocess.run(command, capture_output=True, text=True)
            return run.returncode, run.stdout + run.stderr

    def test_every_planted_fault_is_caught(self):
        code, text = self.run_check(scenario().lines)
        self.assertEqual(code, 0, text)
        self.assertEqual(text.count(": caught"), 14, text)
        self.assertNotIn("MISSED", text)

    def test_commands_logged_as_raw_bytes(self):
        # the top-level testbench writes every command as the bytes it carried
        lines = []
        for line in scenario().lines:
            fields = line.split()
            if fields[0] in ("command", "hole", "plan") and fields[-2] not in ("aging_delete",) and \
                    not (len(fields) > 3 and fields[3] in ("aging_delete", "write_back")):
                start = 1 if fields[0] == "command" else 3
                command = parse_command(fields[start:])
                line = " ".join(fields[:start] + [f"raw {encode_command(command).hex()}"])
            lines.append(line)
        self.assertTrue(any(line.startswith("command raw 08") for line in lines))
        code, text = self.run_check(lines)
        self.assertEqual(code, 0, text)
        self.assertNotIn("MISSED", text)

    def test_a_log_without_answers_cannot_pass(self):
        lines = [line for line in scenario().lines if not line.startswith("transmit")]
        code, text = self.run_check(lines)
        self.assertNotEqual(code, 0)
        self.assertIn("answer with results, report line to corrupt", text)

    def test_a_wrong_answer_fails_the_storm(self):
        lines = scenario().lines
        index = next(number for number, line in enumerate(lines) if line.startswith("transmit"))
        lines[index] = lines[index][:-10] + "00" + lines[index][-8:]
        code, text = self.run_check(lines, selftest=False)
        self.assertEqual(code, 1, text)
        self.assertIn("storm check: FAIL", text)


if __name__ == "__main__":
    unittest.main()
