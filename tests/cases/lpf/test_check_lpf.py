import importlib.util
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[3]
CHECKER = REPOSITORY / "scripts" / "check_lpf.py"
LPF = REPOSITORY / "constraints" / "ermine.lpf"
INTERFACE = REPOSITORY / "doc" / "interface.rst"
PIN_PLAN = REPOSITORY / "doc" / "pins.rst"

specification = importlib.util.spec_from_file_location("check_lpf", CHECKER)
check_lpf = importlib.util.module_from_spec(specification)
specification.loader.exec_module(check_lpf)


def locate(port, ball):
    return f'LOCATE COMP "{port}" SITE "{ball}";'


def iobuf(port, attributes):
    return f'IOBUF PORT "{port}" {attributes};'


# each case edits the real constraints; every edit must match exactly once
CASES = [
    ("ball not in package", [(locate("descriptor_a_clock", "F2"), locate("descriptor_a_clock", "Z99"))], {},
     "is not a user I/O ball"),
    ("port not located", [(locate("phy_reset_n", "D14") + "\n", "")], {},
     "phy_reset_n: no LOCATE"),
    ("port located twice", [(locate("osc_left", "A6"), locate("osc_left", "A6") + "\n" + locate("osc_left", "B6"))], {},
     "osc_left located twice"),
    ("no IO_TYPE", [(iobuf("mdio_clock", "IO_TYPE=LVCMOS33"), iobuf("mdio_clock", "PULLMODE=UP"))], {},
     "mdio_clock: no IO_TYPE"),
    ("IO_TYPE against port table", [(iobuf("osc_left", "IO_TYPE=LVCMOS33"), iobuf("osc_left", "IO_TYPE=LVCMOS25"))], {},
     "port table says LVCMOS33"),
    ("mixed VCCIO in a bank", [(iobuf("phy_reset_n", "IO_TYPE=LVCMOS33"), iobuf("phy_reset_n", "IO_TYPE=LVCMOS25"))],
     {"phy_reset_n": "LVCMOS25"}, "bank 1: conflicting VCCIO"),
    ("LVDS output on a C/D pair", [(locate("result_a_data[0]", "J4"), locate("result_a_data[0]", "J3"))], {},
     "LVDS output must sit on an A/B pair"),
    ("LVDS outside the side banks", [(locate("descriptor_a_data[0]", "G3"), locate("descriptor_a_data[0]", "E6"))],
     {}, "LVDS must sit in bank 2, 3, 6 or 7"),
    ("differential on the complement pin", [(locate("descriptor_a_data[0]", "G3"), locate("descriptor_a_data[0]", "F3"))],
     {}, "must take the true pin"),
    ("complement pin in use", [(locate("phy_reset_n", "D14"), locate("phy_reset_n", "F3")),
                               (iobuf("phy_reset_n", "IO_TYPE=LVCMOS33"), iobuf("phy_reset_n", "IO_TYPE=LVCMOS25"))],
     {"phy_reset_n": "LVCMOS25"}, "complement pin F3 is used by phy_reset_n"),
    ("forwarded clock off PCLK", [(locate("descriptor_b_clock", "J20"), locate("descriptor_b_clock", "F20")),
                                  (locate("descriptor_b_data[3]", "F20"), locate("descriptor_b_data[3]", "J20"))], {},
     "descriptor_b_clock on F20 (bank 2, PIO C): clock input must sit on a PCLKT pin"),
    ("receive clock off PCLK", [(locate("rgmii_rx_clock", "B12"), locate("rgmii_rx_clock", "C12")),
                                (locate("rgmii_rx_control", "C12"), locate("rgmii_rx_control", "B12"))], {},
     "rgmii_rx_clock on C12 (bank 1, PIO B): clock input must sit on a PCLKT pin"),
    ("clock on the far side of its lanes", [(locate("descriptor_a_clock", "F2"), locate("descriptor_a_clock", "L20"))],
     {}, "clock and descriptor_a_data are on different sides"),
    ("oscillator off a PLL input", [(locate("osc_left", "A6"), locate("osc_left", "E6"))], {},
     "oscillator input must sit on a PLL input"),
    ("flash off its configuration pin", [(locate("flash_data[0]", "W2"), locate("flash_data[0]", "V2")),
                                         (locate("flash_data[1]", "V2"), locate("flash_data[1]", "W2"))], {},
     "must sit on configuration pin D0"),
    ("ball used twice", [(locate("phy_reset_n", "D14"), locate("phy_reset_n", "C14"))], {},
     "ball C14 used by mdio_data and phy_reset_n"),
    ("termination on an output", [(iobuf("result_a_clock", "IO_TYPE=LVDS"),
                                   iobuf("result_a_clock", "IO_TYPE=LVDS DIFFRESISTOR=100"))], {},
     "DIFFRESISTOR on a port that is not a differential input"),
    ("attribute not allowed", [(iobuf("mdio_clock", "IO_TYPE=LVCMOS33"),
                                iobuf("mdio_clock", "IO_TYPE=LVCMOS33 TERMINATION=50"))], {},
     "attribute TERMINATION not allowed"),
    ("unknown port", [(iobuf("osc_right", "IO_TYPE=LVCMOS33"),
                       iobuf("osc_right", "IO_TYPE=LVCMOS33") + "\n" + iobuf("osc_centre", "IO_TYPE=LVCMOS33"))], {},
     "IOBUF of unknown port osc_centre"),
    ("timing line in the pin file", [(locate("osc_left", "A6"), locate("osc_left", "A6") +
                                      '\nFREQUENCY PORT "osc_left" 25 MHZ;')], {}, "unparsed: FREQUENCY"),
    ("malformed LOCATE", [(locate("osc_right", "A19"), "LOCATE COMP osc_right SITE A19;")], {},
     "unparsed: LOCATE COMP osc_right"),
    ("bank supply line", [(locate("osc_right", "A19"), locate("osc_right", "A19") + "\nBANK 1 VCCIO 3.3 V;")], {},
     "unparsed: BANK 1 VCCIO"),
]


class CheckLpf(unittest.TestCase):
    def setUp(self):
        self.directory = tempfile.TemporaryDirectory()
        self.folder = Path(self.directory.name)
        self.ports = check_lpf.read_interface_ports(INTERFACE)

    def tearDown(self):
        self.directory.cleanup()

    def run_checker(self, lpf, ports=None, extra=()):
        arguments = [sys.executable, str(CHECKER), str(lpf), *extra]
        if ports is not None:
            arguments += ["--ports", str(ports)]
        return subprocess.run(arguments, capture_output=True, text=True, timeout=60)

    def write_ports(self, overrides):
        lines = []
        for name, (direction, width, standard) in self.ports.items():
            lines.append(f"{name} {direction} {width} {overrides.get(name, standard)}")
        path = self.folder / "ports.txt"
        path.write_text("\n".join(lines) + "\n")
        return path

    def test_real_constraints_pass(self):
        result = self.run_checker(LPF)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("PASS, 60 port bits placed", result.stdout)

    def test_real_constraints_pass_with_port_list(self):
        result = self.run_checker(LPF, self.write_ports({}))
        self.assertEqual(result.returncode, 0, result.stderr)

    def test_bad_constraints_fail(self):
        original = LPF.read_text()
        for name, edits, overrides, expected in CASES:
            with self.subTest(name):
                text = original
                for old, new in edits:
                    self.assertEqual(text.count(old), 1, f"edit no longer matches: {old}")
                    text = text.replace(old, new)
                path = self.folder / "bad.lpf"
                path.write_text(text)
                ports = self.write_ports(overrides) if overrides else None
                result = self.run_checker(path, ports)
                self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
                self.assertIn(expected, result.stderr)
                self.assertNotIn("PASS", result.stdout)

    def test_pin_plan_matches_constraints(self):
        locates, iobufs, errors = check_lpf.parse_lpf(LPF)
        self.assertEqual(errors, [])
        balls = {port: ball for _, port, ball in locates}
        standards = {port: attributes["IO_TYPE"] for _, port, attributes in iobufs}
        pins, _ = check_lpf.read_pins(Path(check_lpf.TRELLIS_IODB), check_lpf.PACKAGE)
        table = {}
        for line in PIN_PLAN.read_text().splitlines():
            fields = line.split()
            if len(fields) >= 5 and fields[0].startswith("``") and fields[3].startswith("X") and "/PIO" in fields[3]:
                table[fields[0].strip("`")] = (fields[1], int(fields[2]), fields[-1])
        self.assertEqual(set(table), set(balls))
        for port, (ball, bank, standard) in table.items():
            with self.subTest(port):
                self.assertEqual(ball, balls[port])
                self.assertEqual(bank, pins[ball]["bank"])
                self.assertEqual(standard, standards[port])

    def test_missing_database_cannot_pass(self):
        result = self.run_checker(LPF, extra=["--iodb", str(self.folder / "absent.json")])
        self.assertEqual(result.returncode, 2)
        self.assertIn("cannot run", result.stderr)

    def test_malformed_port_table_cannot_pass(self):
        text = INTERFACE.read_text()
        row = next(line for line in text.splitlines() if line.startswith("``mdio_clock``"))
        broken = self.folder / "interface.rst"
        broken.write_text(text.replace(row, row.replace(" out ", " output ", 1)))
        result = self.run_checker(LPF, extra=["--interface", str(broken)])
        self.assertEqual(result.returncode, 2)
        self.assertIn("port table row not understood", result.stderr)

    def test_missing_port_table_cannot_pass(self):
        empty = self.folder / "interface.rst"
        empty.write_text("Interface\n=========\n\nNo ports here.\n")
        result = self.run_checker(LPF, extra=["--interface", str(empty)])
        self.assertEqual(result.returncode, 2)
        self.assertIn("cannot run", result.stderr)


if __name__ == "__main__":
    unittest.main()
