#!/usr/bin/env python3
import argparse
import io
import re
import sys
from collections import Counter
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))
sys.path.insert(0, str(REPOSITORY / "sim" / "unit" / "update"))

from ermine_model.core import ErrorInject, HitWrite, MacDelete, MacInsert  # noqa: E402
from update_cases import check_events, storm_commands, tb_outcomes  # noqa: E402

CORE_HZ = 75e6
MAC_WORDS = 12 * 1024
GROUPS = ("mac", "vlan", "trie", "record")
EVENTS = ("sweeps", "mac", "vlan", "trie", "record", "write-back-mac", "write-back-vlan", "write-back-trie",
          "write-back-record", "aging-mac", "aging-prefix", "two-read", "cancel-hit", "quarantine-kept")


def sweep_order():
    words = [("mac", address) for address in range(MAC_WORDS)]
    words += [("vlan", address) for address in range(4096)]
    for depth in range(33):
        words += [("trie", depth * 1024 + node) for node in range(min(1 << depth, 1024))]
    words += [("record", address) for address in range(1024)]
    return words


def read_keys(path):
    keys = set()
    for line in open(path):
        fields = line.split()
        if fields:
            keys.add(int(fields[0], 16) << 48 | int(fields[1], 16))
    return keys


def scan(log, cancel, idle, quarantined, order):
    """Counts of the scrubber's work in an event log, and the first read out of the sweep's order."""
    counts = Counter()
    out_of_order = None
    reads = 0
    last_read = None
    first_counts = {}
    for line in open(log):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "scrub":
            group, address = fields[3], int(fields[4], 16)
            if out_of_order is None and order[reads % len(order)] != (group, address):
                out_of_order = (reads, group, address)
            counts["read", group] += 1
            if group == "mac":
                hits = (int(fields[6], 16), int(fields[7], 16))
                first_counts.setdefault((reads // len(order), address), hits)
            last_read = (reads, group, address)
            reads += 1
        elif kind == "write_back":
            counts["write-back decided", fields[3]] += 1
        elif kind == "hole" and fields[3] == "write_back":
            counts["write-back written", fields[4]] += 1
        elif kind == "aging" and fields[3] == "prefix":
            counts["aging prefix", fields[6]] += 1
        elif kind == "aging":
            key = int(fields[3], 16) << 48 | int(fields[4], 16)
            written = fields[5]
            counts["aging mac", written] += 1
            if written == "1" and key in quarantined:
                counts["quarantined aged"] += 1
                counts.setdefault("first quarantined aged", key)
            if written == "0" and key in cancel:
                counts["cancel-hit"] += 1
            if written == "1" and key in idle and last_read is not None and last_read[1] == "mac":
                sweep = last_read[0] // len(order)
                earlier = first_counts.get((sweep - 1, last_read[2]))
                if sweep >= 1 and earlier is not None and earlier != (0, 0):
                    counts["two-read"] += 1
        elif kind == "report":
            counts["report"] += 1
    return counts, reads, out_of_order


def phase_rates(timing, phases):
    """Scrub reads and their time in each phase, the time between two reads charged to the later one's class."""
    arrivals = {}
    finished = {}
    reads = []
    for line in open(timing):
        fields = line.split()
        if fields[0] == "scrub":
            reads.append((int(fields[1]), "mac" if fields[2] == "mac" else "other"))
        elif fields[0] == "status":
            finished[int(fields[2])] = int(fields[1])
            arrivals[int(fields[2])] = int(fields[3])
    spans = []
    start = 0
    for number, (name, first, _) in enumerate(phases):
        following = phases[number + 1][1] if number + 1 < len(phases) else None
        if name == "quiet":
            end = arrivals.get(first, reads[-1][0] if reads else start)
        elif name == "end":
            if first in finished:
                start = finished[first]
            end = reads[-1][0] if reads else start
            name = "quiet"
        else:
            if name != "load":
                start = arrivals.get(first, start)
            indices = range(first, following if following is not None else first)
            end = max((finished[index] for index in indices if index in finished), default=start)
        spans.append((name, start, end))
        start = end
    table = []
    for name, start, end in spans:
        inside = [read for read in reads if start <= read[0] < end]
        time = Counter()
        count = Counter(kind for _, kind in inside)
        for before, after in zip(inside, inside[1:]):
            time[after[1]] += after[0] - before[0]
        table.append((name, start, end, count, time))
    return table


def longest_gap(timing, after):
    cycles = [int(line.split()[1]) for line in open(timing) if line.startswith("scrub ")]
    cycles = [cycle for cycle in cycles if cycle >= after]
    gaps = [(later - earlier, earlier) for earlier, later in zip(cycles, cycles[1:])]
    return max(gaps) if gaps else (0, 0)


def main():
    parser = argparse.ArgumentParser(description="check of a scrub and aging sweep run against the model")
    parser.add_argument("folder", type=Path, help="generated inputs")
    parser.add_argument("run", type=Path, help="prefix of the run's log, events, status and timing files")
    parser.add_argument("--require", default="", help=f"events the run must hold, of {', '.join(EVENTS)}")
    parser.add_argument("--sweeps", type=int, default=0, help="whole sweeps the run must make")
    options = parser.parse_args()

    failures = []
    required = [item for item in options.require.split(",") if item]
    for item in required:
        if item not in EVENTS:
            raise SystemExit(f"unknown event {item}")
    paths = {name: Path(f"{options.run}.{name}") for name in ("log", "events", "status", "timing")}
    for name, path in paths.items():
        if not path.is_file():
            print(f"cannot run: {path} is missing")
            return 2
    text = paths["log"].read_text()
    if not re.search(r"^PASS$", text, re.M):
        failures.append("the testbench did not pass")
    for line in text.splitlines():
        if line.startswith("ERROR") or line.startswith("update_engine_tb:"):
            print(line)

    # after the load, the cancelled keys are named by no command but the hit count write that clears them
    commands = storm_commands(options.folder / "commands.txt")
    cancel = read_keys(options.folder / "cancel.txt")
    idle = read_keys(options.folder / "idle.txt")
    quarantined = read_keys(options.folder / "quarantined.txt")
    phases = []
    for line in open(options.folder / "phases.txt"):
        name, first, length = line.split()
        phases.append((name, int(first), int(length)))
    loaded = phases[1][1] if len(phases) > 1 else len(commands)
    for index, command in enumerate(commands[loaded:], loaded):
        if isinstance(command, (MacInsert, MacDelete)):
            key = command.vlan << 48 | command.mac
        elif isinstance(command, HitWrite) and command.kind == 0 and command.value != 0:
            key = command.first << 48 | command.second
        else:
            continue
        if key in cancel:
            failures.append(f"command {index} names a key whose aging delete a lookup must cancel")
        if key in quarantined:
            failures.append(f"command {index} names a quarantined idle key")

    # every tag, status, hit count, scrub read, aging decision, report and error count against the model
    statuses, _ = tb_outcomes(paths["status"])
    summary = io.StringIO()
    with open(paths["events"]) as stream:
        model_failures, _ = check_events(stream, commands, statuses, True, output=summary, prefix_aging=True)
    print(summary.getvalue().strip())
    for failure in model_failures[:20]:
        print(failure)
    failures += model_failures[:1]

    # the sweep's order and the scrubber's work
    order = sweep_order()
    counts, reads, out_of_order = scan(paths["events"], cancel, idle, quarantined, order)
    if out_of_order is not None:
        failures.append(f"scrub read {out_of_order[0]} is {out_of_order[1]} {out_of_order[2]:x}, "
                        f"out of the sweep's order")
    whole = reads // len(order)
    print(f"scrub reads: {reads}, {whole} whole sweeps of {len(order)} words, "
          + ", ".join(f"{group} {counts['read', group]}" for group in GROUPS))
    injected = Counter(command.table for command in commands if isinstance(command, ErrorInject))
    for group in GROUPS:
        print(f"{group}: {injected[group]} single-bit errors injected, {counts['write-back decided', group]} "
              f"write-backs decided, {counts['write-back written', group]} written")
    print(f"aging deletes of bindings: {counts['aging mac', '1']} written, {counts['aging mac', '0']} cancelled "
          f"({counts['cancel-hit']} by a lookup hit); {counts['two-read']} after a whole idle sweep")
    print(f"quarantined idle bindings: {len(quarantined)}, {counts['quarantined aged']} aging deletes of them written")
    if counts["quarantined aged"]:
        failures.append(f"aging delete of a quarantined binding written, first {counts['first quarantined aged']:x}")
    print(f"aging deletes of prefixes: {counts['aging prefix', '1']} written, {counts['aging prefix', '0']} cancelled; "
          f"{counts['report']} reports")
    for line in open(paths["events"]):
        if line.startswith("counters "):
            print("error counts " + line.split(None, 1)[1].strip())

    # scrub rate of each kind of phase
    table = phase_rates(paths["timing"], phases)
    totals = {}
    for name, start, end, count, time in table:
        total = totals.setdefault(name, [0, Counter(), Counter()])
        total[0] += end - start
        total[1].update(count)
        total[2].update(time)
    print("phase   time (us)   mac reads   per second   other reads   per second   sweep (ms)")
    for name, (cycles, count, time) in totals.items():
        rates = {}
        for kind in ("mac", "other"):
            rates[kind] = count[kind] / (time[kind] / CORE_HZ) if time[kind] else 0.0
        words = {"mac": MAC_WORDS, "other": len(order) - MAC_WORDS}
        sweep = sum(words[kind] / rates[kind] for kind in rates) * 1e3 if all(rates.values()) else float("inf")
        print(f"{name:6}  {cycles / 75:9.0f}   {count['mac']:9}   {rates['mac']:10.0f}   {count['other']:11}   "
              f"{rates['other']:10.0f}   {sweep:10.1f}")
    load_end = next((end for name, _, end, _, _ in table if name == "load"), 0)
    gap, where = longest_gap(paths["timing"], load_end)
    print(f"longest time without a scrub read after the load: {gap / 75:.1f} us from cycle {where}")
    marks = [int(line.split()[1]) for line in open(paths["timing"]) if line.startswith("scrub ")]
    for sweep in range(whole):
        print(f"sweep {sweep + 1}: cycles {marks[sweep * len(order)]} to {marks[(sweep + 1) * len(order) - 1]}, "
              f"{(marks[(sweep + 1) * len(order) - 1] - marks[sweep * len(order)]) / 75e3:.2f} ms")

    # the events the run must hold
    found = {"sweeps": whole >= options.sweeps, "two-read": counts["two-read"] > 0,
             "cancel-hit": counts["cancel-hit"] > 0, "aging-mac": counts["aging mac", "1"] > 0,
             "quarantine-kept": bool(quarantined) and whole >= 1 and counts["quarantined aged"] == 0,
             "aging-prefix": counts["aging prefix", "1"] > 0}
    for group in GROUPS:
        found[group] = counts["read", group] > 0
        found[f"write-back-{group}"] = counts["write-back written", group] > 0
    for item in required:
        if not found[item]:
            failures.append(f"the run holds no {item}")
    if whole < options.sweeps:
        failures.append(f"{whole} whole sweeps, {options.sweeps} required")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"sweep check: {len(model_failures)} mismatches with the model, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
