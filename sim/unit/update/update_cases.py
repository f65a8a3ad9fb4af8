#!/usr/bin/env python3
import argparse
import json
import random
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPOSITORY / "model"))

from ermine_model.core import (DefaultTagWrite, ErrorInject, MacDelete, MacInsert, Model, PortWrite,  # noqa: E402
                               PrecedenceWrite, PrefixDelete, PrefixInsert, VlanWrite, prefix_mask)
from ermine_model.hashing import preimage  # noqa: E402
from ermine_model.text import format_command, parse_command  # noqa: E402
from ermine_model.words import CODES, GROUPS, TRIE  # noqa: E402

# opcodes of the update engine's command word
OPCODES = {MacInsert: 1, MacDelete: 2, PrefixInsert: 3, PrefixDelete: 4, PortWrite: 5, VlanWrite: 6,
           DefaultTagWrite: 7, PrecedenceWrite: 8, ErrorInject: 10}
STATUS_NAMES = {0: "done", 1: "absent", 2: "full", 3: "refused", 4: "error"}
WIDTHS = {"vlan": 24, "mac": 90, "trie": 40, "record": 24}


def command_fields(command):
    # opcode, flag, vlan, mac, tag as the command word carries them
    opcode = OPCODES[type(command)]
    if isinstance(command, (MacInsert, MacDelete)):
        return opcode, 0, command.vlan, command.mac, getattr(command, "tag", 0)
    if isinstance(command, (PrefixInsert, PrefixDelete)):
        return opcode, 0, command.length, command.address, getattr(command, "tag", 0)
    if isinstance(command, PortWrite):
        return opcode, int(command.valid), command.port, 0, command.tag
    if isinstance(command, VlanWrite):
        return opcode, int(command.valid), command.vlan, 0, command.tag
    if isinstance(command, DefaultTagWrite):
        return opcode, 0, 0, 0, command.tag
    if isinstance(command, PrecedenceWrite):
        return opcode, 0, 0, 0, command.value
    bits = list(command.bits)
    second = len(bits) > 1
    mac = bits[0] | ((bits[1] if second else 0) << 8)
    return opcode, int(second), GROUPS.index(command.table), mac, 0


def write_commands(path, commands, delays):
    with open(path, "w") as stream:
        for command, delay in zip(commands, delays):
            opcode, flag, vlan, mac, tag = command_fields(command)
            stream.write(f"c {opcode:x} {flag:x} {vlan:x} {mac:x} {tag:x} {delay:x}\n")


def read_vectors(path):
    # commands with their out and wr lines, comments dropped
    cases = []
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "cmd":
            cases.append([parse_command(fields[1:]), " ".join(fields), []])
        elif fields[0] in ("out", "wr"):
            cases[-1][2].append(" ".join(fields))
        else:
            raise ValueError(f"{path}: unknown line {line.strip()}")
    return cases


def replay(options):
    cases = read_vectors(options.vectors)
    delays = [options.spacing] * len(cases)
    write_commands(options.output, [case[0] for case in cases], delays)


def tb_outcomes(path):
    # status lines of the testbench: index code holes write_hole, then wr lines: index table index address word
    outcomes = {}
    writes = {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "status":
            outcomes[int(fields[1])] = (STATUS_NAMES.get(int(fields[2]), f"code{fields[2]}"), int(fields[3]),
                                       int(fields[4]), fields[5:])
        elif fields[0] == "wr":
            writes.setdefault(int(fields[1]), []).append(" ".join(["wr"] + fields[2:]))
    return outcomes, writes


def compare(options):
    cases = read_vectors(options.vectors)
    outcomes, writes = tb_outcomes(options.log)
    mismatches = 0
    for index, (_, text, expected) in enumerate(cases):
        if index not in outcomes:
            print(f"command {index} ({text}): no status")
            mismatches += 1
            continue
        status, holes, write_hole, _ = outcomes[index]
        observed = [f"out {status} {holes} {write_hole}"] + writes.get(index, [])
        if observed != expected:
            mismatches += 1
            if mismatches <= 20:
                print(f"command {index} ({text}):")
                print("  expected " + " | ".join(expected))
                print("  observed " + " | ".join(observed))
    extra = sorted(set(outcomes) - set(range(len(cases))))
    if extra:
        print(f"status for commands that were never sent: {extra[:10]}")
        mismatches += 1
    print(f"{len(cases)} commands, {mismatches} mismatches")
    return 1 if mismatches else 0


# storm
def storm(options):
    generator = random.Random(options.seed)
    model = Model()
    keys = []
    crowd = []
    prefixes = []
    commands = []

    # crowded bucket triples, so moves and full inserts happen
    for _ in range(0 if options.prefix_only else options.crowded):
        crowded = tuple(generator.randrange(1024) for _ in range(3))
        partial = [preimage(model.hash.matrices, crowded[:2] + (generator.randrange(1024),), generator)
                   for _ in range(4)]
        full = [preimage(model.hash.matrices, crowded, generator) for _ in range(14)]
        crowd += partial + full

        # keys that can move go in first, so the crowded ones that follow need moves and then find the triple full
        for key in partial + full:
            commands.append(MacInsert(key >> 48, key & ((1 << 48) - 1), generator.getrandbits(16)))
    for _ in range(options.keys):
        keys.append(generator.getrandbits(60))
    keys += crowd

    def pick():
        return generator.choice(crowd if generator.random() < 0.3 else keys)
    bases = [generator.getrandbits(32) for _ in range(options.prefixes)]

    def mac(key):
        return key >> 48, key & ((1 << 48) - 1)

    while len(commands) < options.commands:
        kind = generator.random()
        if options.prefix_only:
            kind = 0.55 + 0.30 * generator.random()
        if kind < 0.40:
            commands.append(MacInsert(*mac(pick()), generator.getrandbits(16)))
        elif kind < 0.55:
            commands.append(MacDelete(*mac(pick())))
        elif kind < 0.72:
            length = generator.choice((0, 1, 8, 12, 16, 20, 24, 28, 31, 32, generator.randrange(33)))
            address = generator.choice(bases) ^ (generator.getrandbits(8) if generator.random() < 0.3 else 0)
            prefixes.append((address, length))
            commands.append(PrefixInsert(address, length, generator.getrandbits(16)))
        elif kind < 0.85:
            address, length = generator.choice(prefixes) if prefixes else (0, 0)
            commands.append(PrefixDelete(address, length))
        elif kind < 0.90:
            commands.append(PortWrite(generator.randrange(48), generator.getrandbits(16), generator.random() < 0.8))
        elif kind < 0.95:
            commands.append(VlanWrite(generator.randrange(16), generator.getrandbits(16), generator.random() < 0.8))
        elif kind < 0.97:
            commands.append(PrecedenceWrite(generator.choice((0x2A3, 0x0A1, 0x8D1, 0x04C, 0x123))))
        elif kind < 0.98:
            commands.append(DefaultTagWrite(generator.getrandbits(16)))
        else:
            table = generator.choice(GROUPS)
            count = 1 if table == TRIE else generator.choice((1, 2))
            commands.append(ErrorInject(table, tuple(generator.sample(range(WIDTHS[table]), count))))

    # frames of up to 64 commands, spaced so the long-run rate is the rated one; a long pause is filled with
    # precedence writes of the value in force, because each write hole record can name one of at most 511 lookups
    precedence = 0x2A3
    paced = []
    delays = []
    position = 0
    while position < len(commands):
        batch = min(len(commands) - position, generator.choice((1, 1, 2, 4, 8, 16, 64)))
        gap = batch * options.spacing
        while gap > options.pause:
            paced.append(PrecedenceWrite(precedence))
            delays.append(options.pause)
            gap -= options.pause
        for index, command in enumerate(commands[position:position + batch]):
            paced.append(command)
            delays.append(gap if index == 0 else 0)
            if isinstance(command, PrecedenceWrite):
                precedence = command.value
        position += batch
    write_commands(options.output, paced, delays)

    # lookups: mostly keys and addresses the commands use
    with open(options.lookups, "w") as stream:
        for _ in range(4096):
            vlan, address = mac(generator.choice(keys) if generator.random() < 0.8 else generator.getrandbits(60))
            if generator.random() < 0.2:
                vlan = generator.randrange(16)
            base = generator.choice(bases) if generator.random() < 0.9 else generator.getrandbits(32)
            ipv4 = base ^ (generator.getrandbits(generator.choice((0, 4, 8, 16, 32))) if generator.random() < 0.5 else 0)
            stream.write(f"{generator.randrange(64):x} {vlan:x} {address:x} {ipv4 & 0xFFFFFFFF:x}\n")


def overlay(options):
    # prefix plans back to back behind an insert whose first node, the root, carries injected bits: the plans read
    # before its write hole must see the word as written, uncorrectable with two bits and corrected with one
    bits = (3, 9) if options.bits == 2 else (3,)
    commands = [ErrorInject(TRIE, bits), PrefixInsert(0x0A000000, 8, 1), PrefixInsert(0x0A010000, 16, 2),
                PrefixInsert(0x0A010200, 24, 3), PrefixDelete(0x0A000000, 8)]
    write_commands(options.output, commands, [0] * len(commands))


def storm_commands(path):
    commands = []
    for line in open(path):
        fields = line.split()
        opcode, flag, vlan, mac, tag = (int(value, 16) for value in fields[1:6])
        if opcode == 1:
            commands.append(MacInsert(vlan, mac, tag))
        elif opcode == 2:
            commands.append(MacDelete(vlan, mac))
        elif opcode == 3:
            commands.append(PrefixInsert(mac, vlan, tag))
        elif opcode == 4:
            commands.append(PrefixDelete(mac, vlan))
        elif opcode == 5:
            commands.append(PortWrite(vlan, tag, bool(flag)))
        elif opcode == 6:
            commands.append(VlanWrite(vlan, tag, bool(flag)))
        elif opcode == 7:
            commands.append(DefaultTagWrite(tag))
        elif opcode == 8:
            commands.append(PrecedenceWrite(tag))
        elif opcode == 10:
            bits = (mac & 0x7F, (mac >> 8) & 0x7F) if flag else (mac & 0x7F,)
            commands.append(ErrorInject(GROUPS[vlan], bits))
        else:
            raise ValueError(f"{path}: opcode {opcode}")
    return commands


def check_storm(options):
    commands = storm_commands(options.commands)
    texts = [format_command(command) for command in commands]

    # the event log names commands by number; the checker wants their text
    with open(options.output, "w") as stream:
        for line in open(options.log):
            fields = line.split()
            if fields and fields[0] in ("hole", "command"):
                index = int(fields[-1])
                fields[-1] = texts[index]
            stream.write(" ".join(fields) + "\n")

    # statuses and hole counts against the model, in command order
    model = Model()
    outcomes, _ = tb_outcomes(options.status)
    mismatches = 0
    for index, command in enumerate(commands):
        outcome = model.apply(command)
        expected = (outcome.status, outcome.holes, int(outcome.write_hole))
        observed = outcomes.get(index)
        if observed is None or observed[:3] != expected:
            mismatches += 1
            if mismatches <= 20:
                print(f"command {index} ({texts[index]}): expected {expected}, observed {observed and observed[:3]}")
    print(f"{len(commands)} commands, {mismatches} status mismatches")
    checker = subprocess.run([sys.executable, "-m", "ermine_model.check", str(options.output)],
                             env={"PYTHONPATH": str(REPOSITORY / "model")}, capture_output=True, text=True)
    print(checker.stdout.strip())
    if checker.returncode:
        print(f"ermine_model.check exit {checker.returncode}: {checker.stderr.strip()}")
    return 1 if mismatches or checker.returncode else 0


# protocol cases: keys are built on the reset hash rows, every named bucket keeps one usable way
NAMED = ({"a": 100, "b": 101, "c": 102}, {"a": 200, "b": 201, "c": 202})
FILLER_BUCKETS = (900, 910, 920)
SOURCES = {"mac": 3, "ipv4": 4, "default": 0}


class CaseError(ValueError):
    pass


def parse_time(words):
    # @c, or +n after plan|write i, or +n after scrub
    if words[0].startswith("@"):
        if words[0] == "@end":
            return (3, 0, 0), words[1:]
        return (0, 0, int(words[0][1:])), words[1:]
    if words[0].startswith("+") and words[1] == "after":
        offset = int(words[0][1:])
        if words[2] == "scrub":
            raise CaseError("scrub holes need the scrubber, which is not built")
        kind = {"plan": 1, "write": 2}[words[2]]
        return (kind, int(words[3]), offset), words[4:]
    raise CaseError(f"no time in {' '.join(words)}")


def parse_result(words):
    # mac <tag> | ipv4 <tag> | default
    if words[0] == "default":
        return (0, SOURCES["default"]), words[1:]
    return (int(words[1], 16), SOURCES[words[0]]), words[2:]


def protocol_run(options):
    try:
        protocol(options)
    except CaseError as error:
        print(f"{options.case.name}: cannot be run: {error}")
        return 1
    return 0


def protocol(options):
    generator = random.Random(7)
    model = Model()
    matrices = model.hash.matrices
    keys = {}
    commands = []
    preloads = []
    lookups = []
    checks = {"status": {}, "copies": {}, "bound": []}
    unused = preimage(matrices, (5, 6, 7), generator)

    def address(text):
        value = 0
        for part in text.split("."):
            value = (value << 8) | int(part)
        return value

    def key_fields(name):
        if name == "none":
            return unused >> 48, unused & ((1 << 48) - 1)
        key = keys[name]
        return key >> 48, key & ((1 << 48) - 1)

    def insert(key, tag=0):
        command = MacInsert(key >> 48, key & ((1 << 48) - 1), tag)
        preloads.append(command)
        model.apply(command)

    named = [set(), set()]
    lines = [line.split("#")[0].split() for line in open(options.case)]
    lines = [words for words in lines if words]
    for words in lines:
        if words[0] == "key":
            keys[words[1]] = preimage(matrices, (NAMED[0][words[2]], NAMED[1][words[3]], FILLER_BUCKETS[2]), generator)
            named[0].add(NAMED[0][words[2]])
            named[1].add(NAMED[1][words[3]])

    # fillers that cannot move: twelve on the filler buckets, three in every named bucket
    if keys:
        for _ in range(12):
            insert(preimage(matrices, FILLER_BUCKETS, generator))
        for bucket in sorted(named[0]):
            for _ in range(3):
                insert(preimage(matrices, (bucket, FILLER_BUCKETS[1], FILLER_BUCKETS[2]), generator))
        for bucket in sorted(named[1]):
            for _ in range(3):
                insert(preimage(matrices, (FILLER_BUCKETS[0], bucket, FILLER_BUCKETS[2]), generator))

    case_commands = []
    lookup_id = 0
    for words in lines:
        kind = words[0]
        if kind in ("case", "found", "key"):
            continue
        if kind == "preload":
            if words[1] == "mac":
                key, sub, tag = keys[words[2]], int(words[4]), int(words[6], 16)
                buckets = model.hash.buckets(key)
                temporary = None
                if sub == 1 and model.free_ways(model.mac_bucket(0, buckets[0])):
                    temporary = preimage(matrices, (buckets[0], FILLER_BUCKETS[1], FILLER_BUCKETS[2]), generator)
                    insert(temporary)
                insert(key, tag)
                if temporary is not None:
                    command = MacDelete(temporary >> 48, temporary & ((1 << 48) - 1))
                    preloads.append(command)
                    model.apply(command)
                _, _, found = model.mac_find(key)
                if found is None or found[0] != sub:
                    raise CaseError(f"preload of {words[2]} did not land in sub-table {sub}")
            else:
                text, length = words[2].split("/")
                command = PrefixInsert(address(text) & prefix_mask(int(length)), int(length), int(words[4], 16))
                preloads.append(command)
                model.apply(command)
            continue
        if kind == "status":
            checks["status"][int(words[1])] = words[2]
            continue
        if kind == "bound":
            checks["bound"].append(int(words[1]))
            continue
        if kind == "stream":
            start = ({"plan": 1, "write": 2}[words[2]], int(words[3]), 0)
            end, rest = parse_time(words[5:])
            body = rest
        else:
            start, rest = parse_time(words)
            end = start
            body = rest
        if body[0] == "expect":
            if body[1] == "copies":
                checks["copies"][body[2]] = int(body[3])
            else:
                raise CaseError(f"{' '.join(body)} needs hit counters or aging, which are not built")
            continue
        action = body[0]
        if action == "scrub":
            raise CaseError("scrub reads need the scrubber, which is not built")
        if action in ("insert", "delete"):
            if body[1] == "mac":
                vlan, mac_value = key_fields(body[2])
                command = MacInsert(vlan, mac_value, int(body[4], 16)) if action == "insert" else MacDelete(vlan, mac_value)
            else:
                text, length = body[2].split("/")
                prefix = address(text) & prefix_mask(int(length))
                command = (PrefixInsert(prefix, int(length), int(body[4], 16)) if action == "insert"
                           else PrefixDelete(prefix, int(length)))
            case_commands.append((command, start))
        elif action == "lookup" or kind == "stream":
            words_lookup = body if kind == "stream" else body[1:]
            lane = "AB".index(words_lookup[1])
            vlan, mac_value = key_fields(words_lookup[3])
            ipv4 = address(words_lookup[5])
            result, rest = parse_result(words_lookup[7:])
            later = None
            if rest and rest[0] == "until":
                index = int(rest[2])
                later, _ = parse_result(rest[4:])
                later = (index, later)
            lookup_id += 1
            lookups.append((lookup_id, lane, vlan, mac_value, ipv4, start, end, result, later))
        else:
            raise CaseError(f"unknown action {action}")

    with open(options.commands, "w") as stream:
        for command in preloads:
            opcode, flag, vlan, mac_value, tag = command_fields(command)
            stream.write(f"p {opcode:x} {flag:x} {vlan:x} {mac_value:x} {tag:x} 9 0 0\n")
        for command, (kind, index, offset) in case_commands:
            opcode, flag, vlan, mac_value, tag = command_fields(command)
            stream.write(f"p {opcode:x} {flag:x} {vlan:x} {mac_value:x} {tag:x} {kind} {index} {offset}\n")
    with open(options.lookups, "w") as stream:
        for number, lane, vlan, mac_value, ipv4, start, end, _, _ in lookups:
            stream.write(f"l {number} {lane} {vlan:x} {mac_value:x} {ipv4:x} {start[0]} {start[1]} {start[2]} "
                         f"{end[0]} {end[1]} {end[2]}\n")
    with open(options.expect, "w") as stream:
        json.dump({"preloads": len(preloads), "checks": checks,
                   "keys": {name: key for name, key in keys.items()},
                   "lookups": [(number, lane, result, later) for number, lane, _, _, _, _, _, result, later in lookups],
                   "commands": [format_command(command) for command in preloads + [c for c, _ in case_commands]]},
                  stream)


def protocol_check(options):
    expect = json.load(open(options.expect))
    commands = [parse_command(text.split()) for text in expect["commands"]]
    preloads = expect["preloads"]
    outcomes, writes = tb_outcomes(options.status)
    failures = []

    # statuses and words against the model, and the case's own statuses
    model = Model()
    for index, command in enumerate(commands):
        outcome = model.apply(command)
        wanted = [f"out {outcome.status} {outcome.holes} {int(outcome.write_hole)}"] + [
            f"wr {w.table} {w.index:x} {w.address:x} {w.word:0{-(-CODES[w.table].width // 4)}x}" for w in outcome.writes]
        seen = outcomes.get(index)
        observed = [f"out {seen[0]} {seen[1]} {seen[2]}"] + writes.get(index, []) if seen else ["none"]
        if observed != wanted:
            failures.append(f"command {index} ({expect['commands'][index]}): expected {wanted}, observed {observed}")
    for number, status in expect["checks"]["status"].items():
        seen = outcomes.get(preloads + int(number) - 1)
        if seen is None or seen[0] != status:
            failures.append(f"case status {number}: expected {status}, observed {seen and seen[0]}")
    for name, count in expect["checks"]["copies"].items():
        key = expect["keys"][name]
        copies = sum(1 for table in model.ram["mac"] for word in table
                     if CODES["mac"].decode(word)[0] >> 76 & 1 and CODES["mac"].decode(word)[0] & ((1 << 60) - 1) == key)
        if copies != count:
            failures.append(f"copies of {name}: expected {count}, the model holds {copies}")

    # every result against the model, then the case's own expectations
    texts = expect["commands"]
    issued = {}
    results = {}
    records = {}
    with open(options.output, "w") as stream:
        for line in open(options.log):
            fields = line.split()
            if fields and fields[0] in ("hole", "command"):
                records[int(fields[-1])] = fields[1:3]
                fields[-1] = texts[int(fields[-1])]
            if fields and fields[0] == "result":
                slot = int(fields[2], 16)
                results[(int(fields[1]), (slot >> 25) & 0x1FF)] = ((slot >> 9) & 0xFFFF, (slot >> 6) & 0x7)
            stream.write(" ".join(fields) + "\n")
    for line in open(options.status):
        fields = line.split()
        if fields and fields[0] == "lk":
            issued.setdefault(int(fields[1]), []).append((int(fields[2]), int(fields[3])))
    for number, lane, result, later in expect["lookups"]:
        if number not in issued:
            failures.append(f"lookup {number} was never issued")
            continue
        for lane_seen, sequence in issued[number]:
            want = tuple(result)
            if later is not None:
                record = records.get(preloads + later[0] - 1, ["-", "-"])[lane_seen]
                if record != "-" and sequence > int(record, 16):
                    want = tuple(later[1])
            seen = results.get((lane_seen, sequence))
            if seen is None or seen[1] != want[1] or (want[1] != 0 and seen[0] != want[0]):
                failures.append(f"lookup {number} lane {lane_seen} sequence {sequence:x}: expected {want}, observed {seen}")
    checker = subprocess.run([sys.executable, "-m", "ermine_model.check", str(options.output)],
                             env={"PYTHONPATH": str(REPOSITORY / "model")}, capture_output=True, text=True)
    if checker.returncode:
        failures.append(f"ermine_model.check exit {checker.returncode}: {checker.stdout.strip()} {checker.stderr.strip()}")
    for failure in failures[:20]:
        print(failure)
    print(f"{len(commands) - preloads} case commands after {preloads} preloads, "
          f"{sum(len(v) for v in issued.values())} case lookups, {len(failures)} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="update engine unit testbench inputs and checks")
    commands = parser.add_subparsers(dest="action", required=True)

    option = commands.add_parser("replay", help="command file from update vectors")
    option.add_argument("vectors", type=Path)
    option.add_argument("output", type=Path)
    option.add_argument("--spacing", type=int, default=0)
    option.set_defaults(run=replay)

    option = commands.add_parser("compare", help="compare testbench outcomes with update vectors")
    option.add_argument("vectors", type=Path)
    option.add_argument("log", type=Path)
    option.set_defaults(run=compare)

    option = commands.add_parser("storm", help="random command and lookup files")
    option.add_argument("output", type=Path)
    option.add_argument("lookups", type=Path)
    option.add_argument("--seed", type=int, default=1)
    option.add_argument("--commands", type=int, default=2000)
    option.add_argument("--keys", type=int, default=300)
    option.add_argument("--prefixes", type=int, default=40)
    option.add_argument("--crowded", type=int, default=2)
    option.add_argument("--spacing", type=int, default=75)
    option.add_argument("--pause", type=int, default=300)
    option.add_argument("--prefix-only", action="store_true", help="prefix inserts and deletes only")
    option.set_defaults(run=storm)

    option = commands.add_parser("overlay", help="prefix plans behind an insert with injected bits")
    option.add_argument("output", type=Path)
    option.add_argument("--bits", type=int, choices=(1, 2), default=2)
    option.set_defaults(run=overlay)

    option = commands.add_parser("check", help="check a storm run")
    option.add_argument("commands", type=Path)
    option.add_argument("log", type=Path)
    option.add_argument("status", type=Path)
    option.add_argument("output", type=Path)
    option.set_defaults(run=check_storm)

    option = commands.add_parser("protocol", help="commands, lookups and checks of a protocol case")
    option.add_argument("case", type=Path)
    option.add_argument("commands", type=Path)
    option.add_argument("lookups", type=Path)
    option.add_argument("expect", type=Path)
    option.set_defaults(run=protocol_run)

    option = commands.add_parser("protocol-check", help="check a protocol case run")
    option.add_argument("expect", type=Path)
    option.add_argument("log", type=Path)
    option.add_argument("status", type=Path)
    option.add_argument("output", type=Path)
    option.set_defaults(run=protocol_check)

    options = parser.parse_args()
    sys.exit(options.run(options) or 0)


if __name__ == "__main__":
    main()
