import csv
import importlib.util
import json
import re
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[3]
RECORD = REPOSITORY / "scripts" / "run_record.py"
BOUNDS = REPOSITORY / "flow" / "crossing_bounds.csv"
CHAPTER = REPOSITORY / "doc" / "clocks.rst"
CROSSINGS = Path(__file__).resolve().parent / "crossings.csv"

specification = importlib.util.spec_from_file_location("run_record", RECORD)
run_record = importlib.util.module_from_spec(specification)
specification.loader.exec_module(run_record)

# one bit of side A's lane entry write pointer, and a connection of the same flop that no row names
WRITE_POINTER = ("side_a.entry_crossing.write_gray_", "side_a.entry_crossing.write_pointer_crossing.first_stage_")
STRAY = {
    "launch_clock": "$glbnet$side_a.receive_clock", "capture_clock": "$glbnet$core_clock", "kind": "direct",
    "levels": 0, "route_ps": 905, "delay_ps": 1300, "from": "side_a.entry_crossing.write_gray_TRELLIS_FF_Q_2",
    "to": "core.lane_issue.pending_TRELLIS_FF_Q.M", "net": "side_a.entry_crossing.write_gray[2]",
}


def crossing_list():
    with open(CROSSINGS, newline="") as handle:
        crossings = list(csv.DictReader(handle))
    for crossing in crossings:
        for key in ("levels", "route_ps", "delay_ps"):
            crossing[key] = int(crossing[key])
    return crossings


def late_write_pointer(crossings):
    hits = [crossing for crossing in crossings
            if crossing["from"].startswith(WRITE_POINTER[0]) and crossing["to"].startswith(WRITE_POINTER[1])]
    hits[0]["delay_ps"] = 7000
    return crossings


def write_run(folder, crossings):
    clocks = sorted({crossing[key] for crossing in crossings for key in ("launch_clock", "capture_clock")})
    post = {
        "parameters": {"route_factor": 0.5, "hold_margin_ps": 0, "clock_to_q_fast_ps": 300, "clock_to_q_slow_ps": 395,
                       "logic_slow_ps": 306, "hold_slow_ps": {}, "bram_hold_slow_ps": {}},
        "hold": {clock: {"paths": 1, "violations": 0, "worst_ps": 50.0} for clock in clocks},
        "clock_insertion_ps": {}, "crossings": crossings, "not_analysed_drivers": {}, "placement": [],
    }
    report = {
        "fmax": {clock: {"achieved": 160.0, "constraint": 150.0} for clock in clocks},
        "utilization": {kind: {"used": 1, "available": 2}
                        for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "EHXPLLL", "TRELLIS_IO")},
    }
    (folder / "post_route.json").write_text(json.dumps(post))
    (folder / "report.json").write_text(json.dumps(report))
    (folder / "nextpnr.log").write_text("Info: Program finished normally.\n")


class CrossingBounds(unittest.TestCase):
    def setUp(self):
        self.directory = tempfile.TemporaryDirectory()
        self.folder = Path(self.directory.name)

    def tearDown(self):
        self.directory.cleanup()

    def record(self, crossings):
        write_run(self.folder, crossings)
        result = subprocess.run([sys.executable, str(RECORD), str(self.folder), "--seed", "1", "--bounds", str(BOUNDS)],
                                capture_output=True, text=True, timeout=120)
        return result, (self.folder / "record.rst").read_text()

    def check(self, crossings, bounds=BOUNDS):
        check = run_record.check_crossings(crossings, str(bounds))
        return run_record.crossing_problems(check)

    def write_bounds(self, lines):
        path = self.folder / "bounds.csv"
        path.write_text("".join(line + "\n" for line in lines))
        return path

    def test_list_within_bounds_passes(self):
        result, record = self.record(crossing_list())
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("run record: PASS", result.stdout)
        self.assertRegex(record, r"Crossing bounds: PASS, \d+ connections in \d+ rows of flow/crossing_bounds.csv")
        with open(self.folder / "crossings.csv", newline="") as handle:
            written = list(csv.DictReader(handle))
        self.assertEqual(len(written), len(crossing_list()))
        self.assertTrue(all(row["crossing"] and int(row["bound_ps"]) > 0 for row in written))
        self.assertTrue(all("delay_ps" in row for row in written))

    def test_late_write_pointer_and_stray_connection_fail(self):
        crossings = late_write_pointer(crossing_list()) + [dict(STRAY)]
        result, record = self.record(crossings)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("run record: FAIL: lane entries (write pointer, side A): 1 of 1 connections over the bound of "
                      "6.667 ns", result.stdout)
        self.assertIn("run record: FAIL: side_a.entry_crossing.write_gray_TRELLIS_FF_Q_2 to "
                      "core.lane_issue.pending_TRELLIS_FF_Q.M (side_a.receive_clock to core_clock, 1.300 ns) matches "
                      "no row", result.stdout)
        self.assertIn("Crossing bounds: FAIL, 1 connection over its bound, 1 connection matching no row", record)
        self.assertRegex(record, r"\nlane entries +write pointer +A +1 +7\.000 +6\.667 +-0\.333 +FAIL\n")
        self.assertIn("The run failed.", record)
        summary = json.loads((self.folder / "summary.json").read_text())
        self.assertFalse(summary["passed"])

    def test_each_fault_alone_fails(self):
        self.assertEqual(self.check(crossing_list()), [])
        problems = self.check(late_write_pointer(crossing_list()))
        self.assertEqual(len(problems), 1)
        self.assertIn("at 7.000 ns", problems[0])
        problems = self.check(crossing_list() + [dict(STRAY)])
        self.assertEqual(len(problems), 1)
        self.assertIn("matches no row of flow/crossing_bounds.csv", problems[0])

    def test_delay_equal_to_bound_passes(self):
        crossings = late_write_pointer(crossing_list())
        for crossing in crossings:
            if crossing["delay_ps"] == 7000:
                crossing["delay_ps"] = 6667
        self.assertEqual(self.check(crossings), [])

    def test_row_without_connection_fails(self):
        crossings = [crossing for crossing in crossing_list()
                     if not crossing["to"].startswith("management.refusal_crossing.read_data_")]
        problems = self.check(crossings)
        self.assertEqual(problems, ["refusals (memory) of flow/crossing_bounds.csv matches no crossing connection, so "
                                    "the file no longer describes the routed design"])

    def test_empty_list_fails_every_row(self):
        rows = run_record.load_bounds(str(BOUNDS))[1]
        self.assertEqual(len(self.check([])), len(rows))

    def test_connection_on_two_rows_fails(self):
        lines = BOUNDS.read_text().splitlines()
        copy = [line for line in lines if line.startswith("lane entries,write pointer,")][0]
        path = self.write_bounds(lines + [copy.replace("write pointer", "second write pointer", 1)])
        problems = self.check(crossing_list(), path)
        twice = [problem for problem in problems if "matches 2 rows" in problem]
        self.assertEqual(len(twice), 2)
        self.assertIn("lane entries (write pointer, side A); lane entries (second write pointer, side A)", twice[0])

    def test_side_placeholder_gives_one_row_per_side(self):
        name, rows = run_record.load_bounds(str(BOUNDS))
        labels = [row["label"] for row in rows]
        self.assertIn("lane entries (write pointer, side A)", labels)
        self.assertIn("lane entries (write pointer, side B)", labels)
        self.assertIn("batch tokens (write pointer)", labels)
        self.assertEqual(name, "flow/crossing_bounds.csv")

    def test_bad_bounds_files_fail(self):
        header = ",".join(run_record.BOUNDS_COLUMNS)
        row = "lane entries,write pointer,side_{side}.receive_clock,core_clock,a*,b*,BOUND,reason"
        cases = [
            ([header, row.replace("BOUND", "6.67")], "bound 6.67 is not a whole number of ps"),
            ([header, row.replace("BOUND", "0")], "bound 0 is not a whole number of ps"),
            ([header, row.replace("BOUND", "6667") + ",extra"], "line 2: 9 fields, not 8"),
            ([header, row.replace("BOUND", "6667").replace("core_clock", "")], "line 2: no capture"),
            ([header, row.replace("BOUND", "6667").replace("{side}", "{lane}")], "placeholder other than {side}"),
            ([header, row.replace("BOUND", "6667"), row.replace("BOUND", "6667")], "is given twice"),
            ([header], "holds no row"),
            (["crossing,part,bound_ps"], "the first line is not"),
        ]
        for lines, message in cases:
            with self.subTest(message=message):
                problems = self.check(crossing_list(), self.write_bounds(lines))
                self.assertEqual(len(problems), 1)
                self.assertTrue(problems[0].startswith("crossing bounds not checked: "), problems[0])
                self.assertIn(message, problems[0])
        problems = self.check(crossing_list(), self.folder / "absent.csv")
        self.assertTrue(problems[0].startswith("crossing bounds not checked: "))

    def test_list_without_delays_fails(self):
        crossings = crossing_list()
        crossings[0]["bound_ps"] = crossings[0].pop("delay_ps")
        problems = self.check(crossings)
        self.assertEqual(len(problems), 1)
        self.assertIn("1 crossing connections have no delay_ps", problems[0])


def chapter_crossings():
    # the cells of the grid table under the Crossings heading, by the crossing's name
    lines = CHAPTER.read_text().splitlines()
    start = lines.index("Crossings")
    table = []
    for line in lines[start:]:
        if line.startswith(("+", "|")):
            table.append(line)
        elif table:
            break
    edges = [index for index, char in enumerate(table[0]) if char == "+"]
    rows = []
    cells = [[] for _ in edges[1:]]
    for line in table[1:]:
        if line.startswith("+"):
            rows.append([" ".join(" ".join(cell).split()) for cell in cells])
            cells = [[] for _ in edges[1:]]
            continue
        if not line.startswith("|") or len(line) != len(table[0]):
            raise ValueError(f"unparsed line of the crossing table: {line}")
        for column, (left, right) in enumerate(zip(edges, edges[1:])):
            cells[column].append(line[left + 1:right])
    return {row[0]: row for row in rows}


class ClockPlanAgrees(unittest.TestCase):
    def setUp(self):
        self.plan = chapter_crossings()
        with open(BOUNDS, newline="") as handle:
            self.named = {row["crossing"] for row in csv.DictReader(handle)}

    def test_header_of_the_crossing_table(self):
        self.assertEqual(list(self.plan)[0], "Crossing")
        self.assertEqual(self.plan["Crossing"][3], "Bound")

    def test_every_bounded_crossing_is_in_the_clock_plan(self):
        self.assertEqual(sorted(self.named - set(self.plan)), [])

    def test_clock_plan_leaves_the_bounds_of_listed_crossings_to_the_file(self):
        copied = [name for name in self.named if name in self.plan and not self.plan[name][3].startswith("bounds file")]
        self.assertEqual(copied, [])

    def test_every_other_crossing_of_the_clock_plan_is_outside_the_list(self):
        others = [name for name, row in list(self.plan.items())[1:]
                  if name not in self.named and (row[3].startswith("bounds file")
                                                 or not re.search(r"read back|inside the DP16KD", row[-1]))]
        self.assertEqual(others, [])

    def test_clock_plan_includes_the_file(self):
        included = re.search(r"^\.\. csv-table::.*\n   :file: \.\./flow/crossing_bounds\.csv$", CHAPTER.read_text(),
                             re.MULTILINE)
        self.assertTrue(included, "doc/clocks.rst does not include flow/crossing_bounds.csv")


if __name__ == "__main__":
    unittest.main()
