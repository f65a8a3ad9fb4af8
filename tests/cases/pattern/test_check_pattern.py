import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[3]
SCRIPT = REPOSITORY / "scripts" / "check_pattern.py"
INTERFACE = REPOSITORY / "doc" / "interface.rst"
PACKAGE = REPOSITORY / "rtl" / "pkg" / "ermine_pkg.sv"

# word 2 before the pattern was mended, and its fill in the package
OLD_WORD = "``0 a ~a 1 0 1 0 1 0``"
OLD_FILL = "6'b10_1010"


def run(interface, package):
    return subprocess.run([sys.executable, str(SCRIPT), "--interface", str(interface), "--package", str(package)],
                          capture_output=True, text=True, timeout=120)


class CheckPattern(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)
        self.interface = INTERFACE.read_text()
        self.package = PACKAGE.read_text()

    def write(self, name, text):
        path = Path(self.folder.name) / name
        path.write_text(text)
        return path

    def old_pattern(self):
        interface = self.interface.replace("``0 a ~a 0 0 1 0 1 1``", OLD_WORD)
        package = self.package.replace("6'b00_1011", OLD_FILL)
        self.assertNotEqual(interface, self.interface)
        self.assertNotEqual(package, self.package)
        return self.write("interface.rst", interface), self.write("ermine_pkg.sv", package)

    def test_committed_pattern_passes(self):
        result = run(INTERFACE, PACKAGE)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("PASS training pattern", result.stdout)
        self.assertIn("result link: 164 slots", result.stdout)
        self.assertIn("descriptor link: 164 slots", result.stdout)

    def test_old_pattern_fails_with_both_slots(self):
        result = run(*self.old_pattern())
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("24 bits after the frame start reads 0x4aa552a95 with a good CRC-6", result.stdout)
        self.assertIn("a = 1 then 1, 14 bits after the frame start reads 0xc56ab95ea", result.stdout)
        self.assertNotIn("PASS", result.stdout)

    def test_package_that_disagrees_fails(self):
        package = self.write("ermine_pkg.sv", self.package.replace("6'b00_1011", OLD_FILL))
        result = run(INTERFACE, package)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("TRAINING_STATE_FILL is 101010 in the package and 001011 in the interface", result.stdout)

    def test_missing_table_fails(self):
        interface = self.write("interface.rst", self.interface.replace("Training pattern\n", "Training\n"))
        result = run(interface, PACKAGE)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("no Training pattern section", result.stdout)

    def test_unknown_symbol_fails(self):
        interface = self.write("interface.rst", self.interface.replace("``0 a ~a 0 0 1 0 1 1``",
                                                                      "``0 a ~a 0 0 1 0 1 x``"))
        result = run(interface, PACKAGE)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("unknown symbol 'x'", result.stdout)

    def test_missing_package_fails(self):
        result = run(INTERFACE, Path(self.folder.name) / "absent.sv")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL", result.stdout)


if __name__ == "__main__":
    unittest.main()
