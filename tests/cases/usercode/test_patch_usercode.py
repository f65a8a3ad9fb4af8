import copy
import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[3]
SCRIPT = REPOSITORY / "scripts" / "patch_usercode.py"
PRIMARY = 0x45524D31
FALLBACK = 0x45524D30


def bel(bit):
    return f"X{2 + bit // 8}/Y{10 + bit % 4}/SLICE{'ABCD'[bit // 2 % 4]}.K{bit % 2}"


def word(bit):
    return f"SLICE{'ABCD'[bit // 2 % 4]}.K{bit % 2}.INIT"


def tile(bit):
    return f"R{10 + bit % 4}C{2 + bit // 8}:PLC2"


def value(bit, usercode):
    return ("1" if usercode >> bit & 1 else "0") * 16


def design():
    cells = {"read_mux": {"type": "TRELLIS_COMB", "attributes": {"NEXTPNR_BEL": "X50/Y50/SLICEA.K0"},
                          "port_directions": {"D": "input"}, "connections": {"D": [100 + bit for bit in range(32)]}}}
    for bit in range(32):
        cells[f"usercode_bits[{bit}].lut"] = {
            "type": "TRELLIS_COMB",
            "attributes": {"ermine_usercode_bit": format(bit, "032b"), "NEXTPNR_BEL": bel(bit)},
            "port_directions": {"A": "input", "F": "output"},
            "connections": {"A": ["0"], "F": [100 + bit]},
        }
    return {"modules": {"top": {"cells": cells}}}


def config(usercode, skip_default=False):
    tiles = {}
    for bit in range(32):
        if skip_default and value(bit, usercode) == "1" * 16:
            tiles.setdefault(tile(bit), [])
            continue
        tiles.setdefault(tile(bit), []).append(f"word: {word(bit)} {value(bit, usercode)}")
    text = [".device LFE5U-85F", ""]
    for name, lines in sorted(tiles.items()):
        text += [f".tile {name}", "arc: A B"] + lines + [""]
    return "\n".join(text)


class PatchUsercode(unittest.TestCase):
    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())
        (self.folder / "db" / "ECP5" / "tiledata" / "PLC2").mkdir(parents=True)
        defaults = [f".config SLICE{slice_name}.K{lut}.INIT {'1' * 16}" for slice_name in "ABCD" for lut in "01"]
        (self.folder / "db" / "ECP5" / "tiledata" / "PLC2" / "bits.db").write_text("\n".join(defaults) + "\n")
        (self.folder / "routed.config").write_text(config(PRIMARY))

    def run_script(self, *arguments):
        return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)

    def patch(self, placement, routed="routed.config", expect=PRIMARY):
        (self.folder / "design.json").write_text(json.dumps(placement))
        return self.run_script("patch", self.folder / routed, "--placement", self.folder / "design.json",
                               "--expect", hex(expect), "--usercode", hex(FALLBACK),
                               "--output", self.folder / "fallback.config")

    def check(self, primary, fallback):
        (self.folder / "design.json").write_text(json.dumps(design()))
        (self.folder / "primary.unpacked").write_text(primary)
        (self.folder / "fallback.unpacked").write_text(fallback)
        return self.run_script("check", "--placement", self.folder / "design.json",
                               "--routed", self.folder / "routed.config", "--database", self.folder / "db",
                               "--primary", self.folder / "primary.unpacked", "--primary-usercode", hex(PRIMARY),
                               "--fallback", self.folder / "fallback.unpacked", "--fallback-usercode", hex(FALLBACK))

    def assert_fails(self, result, message):
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn(message, result.stderr)

    def test_patch_rewrites_the_fallback_bits(self):
        result = self.patch(design())
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual((self.folder / "fallback.config").read_text(), config(FALLBACK))

    def test_missing_cell(self):
        placement = design()
        del placement["modules"]["top"]["cells"]["usercode_bits[5].lut"]
        self.assert_fails(self.patch(placement), "bit 5: no cell")

    def test_cell_twice(self):
        placement = design()
        cells = placement["modules"]["top"]["cells"]
        cells["copy"] = copy.deepcopy(cells["usercode_bits[7].lut"])
        cells["copy"]["attributes"]["NEXTPNR_BEL"] = "X60/Y60/SLICEA.K0"
        self.assert_fails(self.patch(placement), "bit 7: 2 cells")

    def test_two_bits_on_one_lut(self):
        placement = design()
        cells = placement["modules"]["top"]["cells"]
        cells["usercode_bits[8].lut"]["attributes"]["NEXTPNR_BEL"] = bel(9)
        self.assert_fails(self.patch(placement), "bits 8 and 9 are placed on the same LUT")

    def test_unplaced_cell(self):
        placement = design()
        del placement["modules"]["top"]["cells"]["usercode_bits[3].lut"]["attributes"]["NEXTPNR_BEL"]
        self.assert_fails(self.patch(placement), "bit 3: cell usercode_bits[3].lut is a TRELLIS_COMB at None")

    def test_cell_without_load(self):
        placement = design()
        placement["modules"]["top"]["cells"]["read_mux"]["connections"]["D"].remove(106)
        self.assert_fails(self.patch(placement), "bit 6: cell usercode_bits[6].lut drives nothing")

    def test_missing_word(self):
        text = config(PRIMARY).replace(f"word: {word(4)} {value(4, PRIMARY)}\n", "")
        (self.folder / "short.config").write_text(text)
        self.assert_fails(self.patch(design(), "short.config"), "bit 4: cell usercode_bits[4].lut")

    def test_routed_word_not_the_primary(self):
        self.assert_fails(self.patch(design(), expect=FALLBACK), "bit 0:")

    def test_check_reads_left_out_words_as_default(self):
        result = self.check(config(PRIMARY, skip_default=True), config(FALLBACK, skip_default=True))
        self.assertEqual(result.returncode, 0, result.stderr)

    def test_check_rejects_the_primary_as_fallback(self):
        self.assert_fails(self.check(config(PRIMARY), config(PRIMARY)), "bit 0:")

    def test_check_rejects_another_difference(self):
        fallback = config(FALLBACK).replace("arc: A B", "arc: A C", 1)
        self.assert_fails(self.check(config(PRIMARY), fallback), "the images also differ")


if __name__ == "__main__":
    unittest.main()
