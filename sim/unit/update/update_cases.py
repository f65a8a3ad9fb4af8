#!/usr/bin/env python3
import argparse
import json
from collections import deque
import os
import random
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPOSITORY / "model"))

from ermine_model.core import (AgingDelete, DefaultTagWrite, ErrorInject, HitRead, HitWrite,  # noqa: E402
                               MacDelete, MacInsert, Model, PortWrite, PrecedenceWrite, PrefixDelete, PrefixInsert,
                               VlanWrite, WriteBack, prefix_binding, prefix_mask, word_place)
from ermine_model.check import STATUS_CODES  # noqa: E402
from ermine_model.hashing import preimage  # noqa: E402
from ermine_model.slots import RESULT_DATA, DescriptorSlot, Gap, ResultSlot  # noqa: E402
from ermine_model.text import format_command, parse_command  # noqa: E402
from ermine_model.words import CODES, GROUP, GROUPS, TRIE  # noqa: E402

# opcodes of the update engine's command word
OPCODES = {MacInsert: 1, MacDelete: 2, PrefixInsert: 3, PrefixDelete: 4, PortWrite: 5, VlanWrite: 6,
           DefaultTagWrite: 7, PrecedenceWrite: 8, ErrorInject: 10, HitRead: 11, HitWrite: 12}
COUNT_LIMIT = 255
STATUS_NAMES = {0: "done", 1: "absent", 2: "full", 3: "refused", 4: "error"}
WIDTHS = {"vlan": 24, "mac": 90, "trie": 40, "record": 24}


def mac_insert(vlan, mac, tag, quarantine=False):
    # the field is left out when clear, so a model without the flag still takes the other inserts
    return MacInsert(vlan, mac, tag, quarantine=True) if quarantine else MacInsert(vlan, mac, tag)


def command_fields(command):
    # opcode, flag, vlan, mac, tag as the command word carries them; bit 1 of the flag column is the quarantine bit
    opcode = OPCODES[type(command)]
    if isinstance(command, (MacInsert, MacDelete)):
        flag = 2 * int(bool(getattr(command, "quarantine", False)))
        return opcode, flag, command.vlan, command.mac, getattr(command, "tag", 0)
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
    if isinstance(command, HitRead):
        return opcode, command.kind, command.first, command.second, 0
    if isinstance(command, HitWrite):
        return opcode, command.kind, command.first, command.second, command.value
    return opcode, 0, 0, command.value, 0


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
    idle = set()
    triples = []
    prefixes = []
    commands = []

    # crowded bucket triples, so moves and full inserts happen
    for _ in range(0 if options.prefix_only else options.crowded):
        crowded = tuple(generator.randrange(1024) for _ in range(3))
        partial = [preimage(model.hash.matrices, crowded[:2] + (generator.randrange(1024),), generator)
                   for _ in range(4)]
        full = [preimage(model.hash.matrices, crowded, generator) for _ in range(14)]
        crowd += partial + full
        triples.append(crowded)

        # no lookup names these keys, so scrub reads of their slots raise aging deletes
        idle.update(full[::2])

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
            kind = 0.97 if options.prefix_hits and generator.random() < options.prefix_hits \
                else 0.55 + 0.30 * generator.random()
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
        elif kind < 0.96:
            commands.append(PrecedenceWrite(generator.choice((0x2A3, 0x0A1, 0x8D1, 0x04C, 0x123))))
        elif kind < 0.965:
            commands.append(DefaultTagWrite(generator.getrandbits(16)))
        elif kind < 0.98 and (options.prefix_only or generator.random() < 0.5):
            # prefixes given before, most of them held, and now and then one never given
            address, length = generator.choice(prefixes) if prefixes and generator.random() < 0.9 else \
                (generator.getrandbits(32), generator.randrange(33))
            if generator.random() < 0.7:
                commands.append(HitRead(1, length, address))
            else:
                commands.append(HitWrite(1, length, address, generator.choice((0, 1, 0x80, 0xFE, 0xFF))))
        elif kind < 0.98:
            key = pick()
            if generator.random() < 0.7:
                commands.append(HitRead(0, *mac(key)))
            else:
                commands.append(HitWrite(0, *mac(key), generator.choice((0, 1, 0x80, 0xFF))))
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

    # scrub reads forced into the crowded buckets at random times, besides the paced ones, and into the slots
    # that injected single-bit errors are expected to reach, so that write-backs occur
    if options.scrubs:
        length = sum(delays)
        forced = []
        for when in (generator.randrange(length) for _ in range(options.scrub_reads if triples else 0)):
            triple = generator.choice(triples)
            ram = generator.randrange(12)
            forced.append((when, ram, triple[ram // 4]))
        replay = Model()
        arrival = 0
        for command, delay in zip(paced, delays):
            arrival += delay
            armed = replay.inject
            outcome = replay.apply(command)
            # the first word the injection reached, in every table
            if armed is not None and replay.inject is None and outcome.writes:
                first = outcome.writes[0]
                group = GROUP[first.table]
                place = first.address if group != "trie" else first.index * 1024 + first.address
                if first.table == "leaf":
                    place = 32 * 1024 + first.address
                if group == "mac":
                    place = first.index * 1024 + first.address
                for later in (300, 3000):
                    forced.append((arrival + later, scrub_word(group, place)))
        # with prefix aging on, records of the first prefix ids are read at random times as well
        if options.prefix_aging:
            for when in (generator.randrange(length) for _ in range(options.scrub_reads // 2)):
                forced.append((when, scrub_word("record", generator.randrange(16))))
        with open(options.scrubs, "w") as stream:
            if options.prefix_aging:
                stream.write("a 1\n")
            for entry in sorted(forced):
                word = entry[1] if len(entry) == 2 else scrub_word("mac", entry[1] * 1024 + entry[2])
                stream.write(f"s {word} 0 0 0 {entry[0]}\n")

    # lookups: mostly keys and addresses the commands use
    looked_up = [key for key in keys if key not in idle]
    with open(options.lookups, "w") as stream:
        for _ in range(4096):
            vlan, address = mac(generator.choice(looked_up) if generator.random() < 0.8 else generator.getrandbits(60))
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
            commands.append(mac_insert(vlan, mac, tag, flag >> 1 & 1))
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
            bits = (mac >> 8 & 0x7F, mac >> 16 & 0x7F) if mac >> 23 & 1 else (mac >> 8 & 0x7F,)
            commands.append(ErrorInject(GROUPS[mac & 3], bits))
        elif opcode == 11:
            commands.append(HitRead(flag, vlan, mac))
        elif opcode == 12:
            commands.append(HitWrite(flag, vlan, mac, tag & 0xFF))
        else:
            raise ValueError(f"{path}: opcode {opcode}")
    return commands


class CountingBoard:
    """Replays lookups and updates in the order of the write-hole records, keeping each lane's hit counter of
    every MAC slot and every held prefix as the lanes count them, in issue order."""

    def __init__(self, model):
        self.model = model
        self.pending = [deque(), deque()]
        self.last = [None, None]
        self.results = [deque(), deque()]
        self.hits = {}
        self.recent = [deque(maxlen=1024), deque(maxlen=1024)]

    def accept(self, lane, entry):
        self.pending[lane].append(entry)

    def issue(self, lane):
        entry = self.pending[lane].popleft()
        if isinstance(entry, Gap):
            result = self.model.gap(entry.sequence)
        else:
            slot = self.slot_of(entry.vlan << 48 | entry.mac)
            result = self.model.lookup(entry)
            prefix = self.model.last_hit[1]
            counted = [where for where in (slot, prefix) if where is not None]
            self.recent[lane].append((entry.sequence, {where: self.hits_of(lane, where) for where in counted}))
            for where in counted:
                self.hits[lane, where] = min(COUNT_LIMIT, self.hits_of(lane, where) + 1)
        self.last[lane] = entry.sequence
        self.results[lane].append(result)

    def catch_up(self, record):
        for lane in range(2):
            if record[lane] is None:
                if self.last[lane] is not None:
                    raise ValueError(f"lane {lane} record says nothing issued, but {self.last[lane]:x} was")
                continue
            while self.last[lane] != record[lane]:
                if not self.pending[lane]:
                    raise ValueError(f"lane {lane} record {record[lane]:x} is ahead of the accepted lookups")
                self.issue(lane)

    def update(self, command, record=None):
        if record is not None:
            self.catch_up(record)
        outcome = self.model.apply(command)
        if outcome.write_hole != (record is not None):
            raise ValueError(f"{format_command(command)}: write hole {outcome.write_hole}, record {record}")
        return outcome

    def drain(self):
        for lane in range(2):
            while self.pending[lane]:
                self.issue(lane)
        return self.results

    def hits_at(self, record, slot):
        # counts as they were after the lookups a record names, which may lie behind the replay; only lookups
        # can have changed them since, because no update of the same table is written while a hit count read
        # waits
        counts = []
        for lane in range(2):
            if record[lane] is not None and any(entry.sequence == record[lane] for entry in self.pending[lane]):
                self.catch_up(tuple(record[lane] if other == lane else self.last[other] for other in range(2)))
            value = self.hits_of(lane, slot)
            if record[lane] != self.last[lane]:
                history = list(self.recent[lane])
                start = 0
                if record[lane] is not None:
                    start = max(index for index, entry in enumerate(history) if entry[0] == record[lane]) + 1
                value = next((before[slot] for _, before in history[start:] if slot in before), value)
            counts.append(value)
        return counts

    def counted(self, command):
        # what a hit count command names: a mac slot, or a held prefix
        if command.kind == 0:
            return self.slot_of(command.first << 48 | command.second)
        binding = prefix_binding(command.second, command.first)
        return binding if binding[1] in self.model.prefix_of.values() else None

    def slot_of(self, key):
        buckets, _, found = self.model.mac_find(key)
        return None if found is None else (found[0] * 4 + found[1], buckets[found[0]])

    def hits_of(self, lane, slot):
        return self.hits.get((lane, slot), 0)

    def set_hits(self, slot, values):
        for lane in range(2):
            self.hits[lane, slot] = values[lane]


def scrub_order(model, command):
    # the node that a prefix delete would clear, or None when the prefix is not held or its path is unreadable
    if isinstance(command, AgingDelete):
        return model.mac_find(command.vlan << 48 | command.mac)[2]
    path, error = model.trie_path(command.address & prefix_mask(command.length), command.length)
    if error or len(path) != command.length + 1 or not path[-1][1].prefix_valid:
        return None
    return path[-1]


def scrub_word(group, address):
    # the scrubber's word: table in 21:20, depth in 19:14, index in 13:0; addresses as ECC_ADDRESS gives them
    table = GROUPS.index(group)
    if group == "mac":
        return table << 20 | address
    if group == "trie":
        return table << 20 | (address >> 10) << 14 | (address & 0x3FF)
    return table << 20 | address


def record_of(fields):
    return tuple(None if text == "-" else int(text, 16) for text in fields)


def slot_address(slot):
    return slot[0] * 1024 + slot[1]


def check_events(lines, commands, statuses, aging, output=sys.stdout, prefix_aging=False):
    """Replays a testbench event log against the model with the unit's counter model; returns the failures."""
    board = CountingBoard(Model())
    model = board.model
    failures = []
    observed = [deque(), deque()]
    compared = [0, 0]
    counters = {}
    raised = None
    written = []
    reports = 0
    scrubs = 0

    def fail(number, text):
        failures.append(f"line {number}: {text}")

    def compare(number, index, outcome, data=None):
        seen = statuses.get(index)
        want = (STATUS_NAMES[STATUS_CODES[outcome.status]], outcome.holes, int(outcome.write_hole))
        if seen is None or seen[:3] != want:
            fail(number, f"command {index} ({format_command(commands[index])}): status {seen and seen[:3]}, "
                         f"expected {want}")
        elif data is not None and int(seen[3][-1], 16) != data:
            fail(number, f"command {index} ({format_command(commands[index])}): data {seen[3][-1]}, "
                         f"expected {data:08x}")

    def counter_effect(command, outcome, before):
        if not outcome.write_hole:
            return
        if isinstance(command, MacInsert):
            slots = [(write.index, write.address) for write in outcome.writes]
            if outcome.moved:
                board.set_hits(slots[0], (board.hits_of(0, slots[1]), board.hits_of(1, slots[1])))
            board.set_hits(slots[-1], (1, 1))
        elif isinstance(command, (MacDelete, AgingDelete)):
            board.set_hits((outcome.writes[0].index, outcome.writes[0].address), (0, 0))
        elif isinstance(command, PrefixInsert):
            board.set_hits(prefix_binding(command.address, command.length), (1, 1))
        elif isinstance(command, PrefixDelete):
            board.set_hits(prefix_binding(command.address, command.length), (0, 0))
        elif isinstance(command, HitWrite):
            board.set_hits(before, (command.value, command.value))

    # results are compared as soon as both sides have them, so a long log is not held in memory
    def settle():
        for lane in range(2):
            wanted = board.results[lane]
            while wanted and observed[lane]:
                want = ResultSlot(RESULT_DATA, *wanted.popleft())
                seen = observed[lane].popleft()
                if want != seen:
                    failures.append(f"lane {lane} result {compared[lane]}: expected {want}, observed {seen}")
                compared[lane] += 1

    for number, line in enumerate(lines, 1):
        if number % 65536 == 0:
            settle()
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "lookup":
            board.accept(int(fields[1]), DescriptorSlot.unpack(int(fields[2], 16)).descriptor())
        elif kind == "result":
            observed[int(fields[1])].append(ResultSlot.unpack(int(fields[2], 16)))
        elif kind == "counters":
            counters[fields[1]] = (int(fields[2]), int(fields[3]))
        elif kind == "command":
            index = int(fields[1])
            compare(number, index, board.update(commands[index]))
        elif kind == "plan":
            index = int(fields[3])
            command = commands[index]
            slot = board.counted(command)
            outcome = model.apply(command)
            counts = board.hits_at(record_of(fields[1:3]), slot) if slot is not None else None
            data = None if slot is None else counts[0] << 16 | counts[1]
            compare(number, index, outcome, data)
        elif kind == "hole" and fields[3] == "aging_delete":
            if fields[4] == "prefix":
                command = PrefixDelete(int(fields[6], 16), int(fields[5], 16))
                key = ("prefix", command.length, command.address)
            else:
                command = AgingDelete(int(fields[4], 16), int(fields[5], 16))
                key = command.vlan << 48 | command.mac
            if not written or written[-1][1] is not None:
                fail(number, "an aging delete write hole that no aging decision announced")
                written.append((key, None))
            board.catch_up(record_of(fields[1:3]))
            if scrub_order(model, command) is None:
                fail(number, f"aging delete of {format_command(command)} finds nothing to delete")
            else:
                outcome = board.update(command, record_of(fields[1:3]))
                counter_effect(command, outcome, None)
            written[-1] = (written[-1][0], True)
        elif kind == "hole" and fields[3] == "write_back":
            board.update(WriteBack(fields[4], int(fields[5], 16)), record_of(fields[1:3]))
        elif kind == "hole":
            index = int(fields[3])
            command = commands[index]
            board.catch_up(record_of(fields[1:3]))
            before = board.counted(command) if isinstance(command, HitWrite) else None
            outcome = board.update(command, record_of(fields[1:3]))
            counter_effect(command, outcome, before)
            compare(number, index, outcome)
        elif kind == "plant":
            board.catch_up(record_of(fields[1:3]))
            model.corrupt(*word_place(fields[3], int(fields[4], 16)), 1)
        elif kind == "scrub" and fields[3] != "mac":
            scrubs += 1
            if raised is not None:
                fail(number, f"a scrub read while {raised} is still to be decided")
            board.catch_up(record_of(fields[1:3]))
            group, address = fields[3], int(fields[4], 16)
            data, status = model.word_status(group, address)
            if int(fields[5]) != status:
                fail(number, f"scrub of {group} {address:x}: status {fields[5]}, expected {status}")
            raised = ("write_back", group, address) if status == 1 else None
            if group == "record":
                held = model.prefix_of.get(address)
                binding = prefix_binding(*held) if held else None
                hits = (int(fields[6], 16), int(fields[7], 16))
                wanted = (board.hits_of(0, binding), board.hits_of(1, binding)) if binding else (0, 0)
                if hits != wanted:
                    fail(number, f"scrub of record {address:x}: counters {hits}, expected {wanted}")
                if prefix_aging and binding:
                    board.set_hits(binding, (0, 0))
                if aging and prefix_aging and status != 2 and data >> 16 & 1 and hits == (0, 0) and held:
                    raised = ("prefix", held[1], held[0])
        elif kind == "scrub":
            scrubs += 1
            if raised is not None:
                fail(number, f"a scrub read while {raised} is still to be decided")
            board.catch_up(record_of(fields[1:3]))
            address = int(fields[4], 16)
            slot = (address // 1024, address % 1024)
            data, status = model.read("mac", slot[0], slot[1])
            hits = (int(fields[6], 16), int(fields[7], 16))
            if int(fields[5]) != status:
                fail(number, f"scrub of {address:x}: status {fields[5]}, expected {status}")
            if hits != (board.hits_of(0, slot), board.hits_of(1, slot)):
                fail(number, f"scrub of {address:x}: counters {hits}, expected {board.hits_of(0, slot)} "
                             f"{board.hits_of(1, slot)}")
            board.set_hits(slot, (0, 0))
            valid = status != 2 and data >> 76 & 1
            flagged = valid and data >> 77 & 1
            if aging and valid and not flagged and hits == (0, 0):
                raised = ("aging", data & ((1 << 60) - 1))
            elif status == 1:
                raised = ("write_back", "mac", address)
        elif kind == "aging" and fields[3] == "prefix":
            length, prefix = int(fields[4], 16), int(fields[5], 16)
            if raised != ("prefix", length, prefix):
                fail(number, f"aging delete of prefix {prefix:x}/{length}, expected {raised}")
            raised = None
            command = PrefixDelete(prefix, length)
            binding = prefix_binding(prefix, length)
            held = scrub_order(model, command) is not None
            counts = board.hits_at(record_of(fields[1:3]), binding) if held else None
            writes = held and counts == [0, 0]
            if int(fields[6]) != int(writes):
                fail(number, f"aging delete of prefix {prefix:x}/{length}: write {fields[6]}, expected {int(writes)} "
                             f"(held {held}, counters {counts})")
            if writes:
                written.append((("prefix", length, prefix), None))
        elif kind == "aging":
            board.catch_up(record_of(fields[1:3]))
            key = int(fields[3], 16) << 48 | int(fields[4], 16)
            if raised != ("aging", key):
                fail(number, f"aging delete of {key:x}, expected {raised}")
            raised = None
            slot = board.slot_of(key)
            writes = (slot is not None and board.hits_of(0, slot) == 0 and board.hits_of(1, slot) == 0
                      and not model.binding_flag(key))
            if int(fields[5]) != int(writes):
                fail(number, f"aging delete of {key:x}: write {fields[5]}, expected {int(writes)}")
            if writes:
                written.append((key, None))
        elif kind == "write_back":
            board.catch_up(record_of(fields[1:3]))
            group, address = fields[3], int(fields[4], 16)
            if raised != ("write_back", group, address):
                fail(number, f"write-back of {group} {address:x}, expected {raised}")
            raised = None
            # a mac write-back reads its slot again and writes only a word still corrected; the others are
            # decided from the scrub read, with nothing written in between
            _, status = model.word_status(group, address)
            wanted = int(status == 1) if group == "mac" else 1
            if int(fields[5]) != wanted or (group != "mac" and status != 1):
                fail(number, f"write-back of {group} {address:x}: write {fields[5]}, expected {wanted} (status {status})")
        elif kind == "report":
            if fields[1] == "prefix":
                key = ("prefix", int(fields[2], 16), int(fields[3], 16))
            else:
                key = int(fields[1], 16) << 48 | int(fields[2], 16)
            if reports >= len(written) or written[reports][0] != key:
                fail(number, f"report of {key:x} out of order of the aging deletes")
            reports += 1
        elif kind == "quarantined":
            # checked by a case's own quarantine-state expectation
            pass
        else:
            fail(number, f"unknown event {kind}")

    board.drain()
    settle()
    for lane in range(2):
        for result in board.results[lane]:
            failures.append(f"lane {lane} result {compared[lane]}: expected {ResultSlot(RESULT_DATA, *result)}, "
                            f"observed None")
            compared[lane] += 1
        for seen in observed[lane]:
            failures.append(f"lane {lane} result {compared[lane]}: expected None, observed {seen}")
            compared[lane] += 1
    if not any(compared):
        failures.append("the log holds no lookup and no result")
    for table, pair in counters.items():
        if (model.corrected[table], model.uncorrectable[table]) != pair:
            failures.append(f"{table} counters: expected {model.corrected[table]} {model.uncorrectable[table]}, "
                            f"observed {pair[0]} {pair[1]}")
    missing = sorted(set(range(len(commands))) - set(statuses))
    if missing:
        failures.append(f"no status for commands {missing[:10]}")
    print(f"{len(commands)} commands, {scrubs} scrub reads, {len(written)} aging deletes, {reports} reports, "
          f"{sum(compared)} results, {len(failures)} failures", file=output)
    return failures, reports


def check_storm(options):
    commands = storm_commands(options.commands)
    outcomes, _ = tb_outcomes(options.status)
    with open(options.log) as stream:
        lines = stream.readlines()
    failures, _ = check_events(lines, commands, outcomes, options.aging, prefix_aging=options.prefix_aging)
    for failure in failures[:20]:
        print(failure)
    return 1 if failures else 0


# protocol cases: keys are built on the reset hash rows, every named bucket keeps one usable way
NAMED = ({"a": 100, "b": 101, "c": 102}, {"a": 200, "b": 201, "c": 202})
FILLER_BUCKETS = (900, 910, 920)
SOURCES = {"mac": 3, "ipv4": 4, "quarantine": 5, "default": 0}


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
            return (4, 0, offset), words[3:]
        kind = {"plan": 1, "write": 2}[words[2]]
        return (kind, int(words[3]), offset), words[4:]
    raise CaseError(f"no time in {' '.join(words)}")


def parse_result(words):
    # mac <tag> | ipv4 <tag> | quarantine <tag> | default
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
    checks = {"status": {}, "data": {}, "copies": {}, "bound": [], "hits": []}
    scrubs = []
    prefix_aging = False
    usable = {}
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

    def quarantined_insert(vlan, mac_value, tag, quarantine):
        try:
            return mac_insert(vlan, mac_value, tag, quarantine)
        except TypeError:
            raise CaseError("the model's MAC insert has no quarantine flag")

    def insert(key, tag=0, quarantine=False):
        command = quarantined_insert(key >> 48, key & ((1 << 48) - 1), tag, quarantine)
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
        for sub_table in range(2):
            for bucket in named[sub_table]:
                usable[sub_table, bucket] = model.free_ways(model.mac_bucket(sub_table, bucket))[0]

    def slot_of(sub_table, name):
        bucket = model.hash.buckets(keys[name])[sub_table]
        return scrub_word("mac", (sub_table * 4 + usable[sub_table, bucket]) * 1024 + bucket)

    def prefix_of(text):
        text, length = text.split("/")
        return address(text) & prefix_mask(int(length)), int(length)

    def record_word(text):
        prefix = prefix_of(text)
        for number, held in model.prefix_of.items():
            if held == prefix:
                return scrub_word("record", number)
        raise CaseError(f"{text} is not held after the preloads")

    def node_word(depth, text):
        # the node at that depth on the prefix's path, as the preloads left the trie
        prefix, length = prefix_of(text)
        path, error = model.trie_path(prefix, max(depth, length))
        if error or len(path) <= depth:
            raise CaseError(f"no node at depth {depth} on the path of {text}")
        return scrub_word("trie", depth * 1024 + path[depth][0])

    case_commands = []
    lookup_id = 0
    for words in lines:
        kind = words[0]
        if kind in ("case", "found", "key"):
            continue
        if kind == "aging" and words[1:] == ["prefixes", "on"]:
            prefix_aging = True
            continue
        if kind == "preload":
            if words[1] == "mac":
                key, sub, tag = keys[words[2]], int(words[4]), int(words[6], 16)
                buckets = model.hash.buckets(key)
                temporary = None
                if sub == 1 and model.free_ways(model.mac_bucket(0, buckets[0])):
                    temporary = preimage(matrices, (buckets[0], FILLER_BUCKETS[1], FILLER_BUCKETS[2]), generator)
                    insert(temporary)
                insert(key, tag, "quarantine" in words[7:])
                position = len(preloads) - 1
                if temporary is not None:
                    command = MacDelete(temporary >> 48, temporary & ((1 << 48) - 1))
                    preloads.append(command)
                    model.apply(command)
                _, _, found = model.mac_find(key)
                if found is None or found[0] != sub:
                    raise CaseError(f"preload of {words[2]} did not land in sub-table {sub}")
                if "idle" in words[7:]:
                    # a scrub read after its write hole clears the counters that the insert set
                    scrubs.append((slot_of(sub, words[2]), 0, ("preload", position, 0)))
            else:
                text, length = words[2].split("/")
                command = PrefixInsert(address(text) & prefix_mask(int(length)), int(length), int(words[4], 16))
                preloads.append(command)
                model.apply(command)
                if "idle" in words[5:]:
                    scrubs.append((record_word(words[2]), 0, ("preload", len(preloads) - 1, 0)))
            continue
        if kind == "status":
            checks["status"][int(words[1])] = words[2]
            if len(words) > 4 and words[3] == "data":
                checks["data"][int(words[1])] = int(words[4], 16)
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
            elif body[1] == "hits":
                # expect hits sub <s> of <K> lane <L> <n>, read by a scrub read after the end
                word = slot_of(int(body[3]), body[5])
                checks["hits"].append((word & 0x3FFF, "AB".index(body[7]), int(body[8])))
                scrubs.append((word, 0, (3, 0, 50 + 20 * len(checks["hits"]))))
            elif body[1] == "aging-reports":
                checks["reports"] = int(body[2])
            elif body[1] == "quarantine-state":
                checks["quarantined"] = int(body[2])
            else:
                raise CaseError(f"unknown check {' '.join(body)}")
            continue
        action = body[0]
        if action == "scrub":
            # scrub sub <s> of <K>, scrub depth <d> of <prefix>, scrub record of <prefix>; then [corrected]
            corrected = int(body[-1] == "corrected")
            if body[1] == "sub":
                word = slot_of(int(body[2]), body[4])
            elif body[1] == "depth":
                word = node_word(int(body[2]), body[4])
            elif body[1] == "record":
                word = record_word(body[3])
            elif body[1] == "vlan":
                word = scrub_word("vlan", key_fields(body[3])[0])
            else:
                raise CaseError(f"unknown scrub {' '.join(body)}")
            scrubs.append((word, corrected, start))
            continue
        if action in ("insert", "delete"):
            if body[1] == "mac":
                vlan, mac_value = key_fields(body[2])
                command = (quarantined_insert(vlan, mac_value, int(body[4], 16), body[5:] == ["quarantine"])
                           if action == "insert" else MacDelete(vlan, mac_value))
            else:
                text, length = body[2].split("/")
                prefix = address(text) & prefix_mask(int(length))
                command = (PrefixInsert(prefix, int(length), int(body[4], 16)) if action == "insert"
                           else PrefixDelete(prefix, int(length)))
            case_commands.append((command, start))
        elif action == "read" and body[1] == "prefix":
            # read prefix <a.b.c.d/n>: a hit count read of kind 1
            text, length = body[2].split("/")
            case_commands.append((HitRead(1, int(length), address(text) & prefix_mask(int(length))), start))
        elif action == "write" and body[1] == "prefix":
            # write prefix <a.b.c.d/n> value <v>: a hit count write of kind 1
            text, length = body[2].split("/")
            case_commands.append((HitWrite(1, int(length), address(text) & prefix_mask(int(length)),
                                           int(body[4], 16)), start))
        elif action == "write" and body[1] == "mac":
            # write mac <K> value <v>: a hit count write of kind 0, both lanes
            vlan, mac_value = key_fields(body[2])
            case_commands.append((HitWrite(0, vlan, mac_value, int(body[4], 16)), start))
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

    # scrub reads are forced in file order: the preloads' first, the case's, then those after the end; a time
    # after the scrub refers to the case's scrub read
    scrubs.sort(key=lambda scrub: 0 if scrub[2][0] == "preload" else 2 if scrub[2][0] == 3 else 1)
    first_case_scrub = sum(1 for scrub in scrubs if scrub[2][0] == "preload")

    def timed(when):
        return (4, first_case_scrub, when[2]) if when[0] == 4 else when
    case_commands = [(command, timed(when)) for command, when in case_commands]
    lookups = [entry[:5] + (timed(entry[5]), timed(entry[6])) + entry[7:] for entry in lookups]
    with open(options.scrubs, "w") as stream:
        if prefix_aging:
            stream.write("a 1\n")
        for word, plant, when in scrubs:
            kind, index, offset = timed(when)
            if kind == "preload":
                kind, index, offset = 2, index - len(preloads) + 1, 1
            stream.write(f"s {word} {plant} {kind} {index} {offset}\n")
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
        json.dump({"preloads": len(preloads), "checks": checks, "prefix_aging": prefix_aging,
                   "keys": {name: key for name, key in keys.items()},
                   "lookups": [(number, lane, result, later) for number, lane, _, _, _, _, _, result, later in lookups],
                   "commands": [format_command(command) for command in preloads + [c for c, _ in case_commands]],
                   "quarantine": [index for index, command in enumerate(preloads + [c for c, _ in case_commands])
                                  if getattr(command, "quarantine", False)]},
                  stream)


def protocol_check(options):
    expect = json.load(open(options.expect))
    commands = [parse_command(text.split()) for text in expect["commands"]]
    for index in expect.get("quarantine", []):
        command = commands[index]
        try:
            commands[index] = mac_insert(command.vlan, command.mac, command.tag, True)
        except TypeError:
            print("the model's MAC insert has no quarantine flag")
            return 1
    preloads = expect["preloads"]
    outcomes, writes = tb_outcomes(options.status)
    failures = []

    # statuses and words against the model, and the case's own statuses
    # the commands in the order of the log, with the scrubber's deletes and write-backs where they were written
    with open(options.log) as stream:
        lines = stream.readlines()
    order = []
    for line in lines:
        fields = line.split()
        if len(fields) > 4 and fields[0] == "hole" and fields[3] == "aging_delete":
            order.append(PrefixDelete(int(fields[6], 16), int(fields[5], 16)) if fields[4] == "prefix"
                         else AgingDelete(int(fields[4], 16), int(fields[5], 16)))
        elif len(fields) > 4 and fields[0] == "hole" and fields[3] == "write_back":
            order.append(WriteBack(fields[4], int(fields[5], 16)))
        elif fields and fields[0] == "plant":
            order.append(word_place(fields[3], int(fields[4], 16)))
        elif fields and fields[0] in ("hole", "command", "plan") and fields[-1].isdigit():
            order.append(int(fields[-1]))
    model = Model()
    for entry in order + [index for index in range(len(commands)) if index not in order]:
        if isinstance(entry, tuple):
            model.corrupt(*entry, 1)
            continue
        if not isinstance(entry, int):
            model.apply(entry)
            continue
        index = entry
        outcome = model.apply(commands[index])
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
    for number, data in expect["checks"].get("data", {}).items():
        seen = outcomes.get(preloads + int(number) - 1)
        if seen is None or int(seen[3][-1], 16) != data:
            failures.append(f"case status {number}: data {seen and seen[3][-1]}, expected {data:08x}")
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
    scrubbed = {}
    reports = 0
    with open(options.output, "w") as stream:
        for line in lines:
            fields = line.split()
            if (fields and fields[0] in ("hole", "command", "plan") and fields[-1].isdigit()
                    and (len(fields) < 4 or fields[3] not in ("write_back", "aging_delete"))):
                records[int(fields[-1])] = fields[1:3]
                fields[-1] = texts[int(fields[-1])]
            if fields and fields[0] == "result":
                slot = int(fields[2], 16)
                results[(int(fields[1]), (slot >> 25) & 0x1FF)] = ((slot >> 9) & 0xFFFF, (slot >> 6) & 0x7)
            if fields and fields[0] == "scrub" and fields[3] == "mac":
                scrubbed[int(fields[4], 16)] = (int(fields[6], 16), int(fields[7], 16))
            if fields and fields[0] == "report":
                reports += 1
            stream.write(" ".join(fields) + "\n")
    for address, lane, count in expect["checks"]["hits"]:
        if address not in scrubbed:
            failures.append(f"no scrub read of slot {address:x} for its hit count")
        elif scrubbed[address][lane] != count:
            failures.append(f"hits of slot {address:x} lane {'AB'[lane]}: {scrubbed[address][lane]}, expected {count}")
    if "reports" in expect["checks"] and reports != expect["checks"]["reports"]:
        failures.append(f"{reports} aging reports, expected {expect['checks']['reports']}")
    if "quarantined" in expect["checks"]:
        held = [line.split()[1] for line in lines if line.startswith("quarantined ")]
        if not held:
            failures.append("no quarantined count in the log")
        elif held[-1] != str(expect["checks"]["quarantined"]):
            failures.append(f"quarantined count {held[-1]}, expected {expect['checks']['quarantined']}")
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
    replay, _ = check_events(lines, commands, outcomes, True, output=open(os.devnull, "w"),
                             prefix_aging=expect.get("prefix_aging", False))
    failures += replay
    for failure in failures[:20]:
        print(failure)
    print(f"{len(commands) - preloads} case commands after {preloads} preloads, "
          f"{sum(len(v) for v in issued.values())} case lookups, {len(scrubbed)} slots scrubbed, {reports} aging "
          f"reports, {len(failures)} failures")
    return 1 if failures else 0


def sweep(options):
    """The first scrub reads of a paced run must read every word of every table once, in the sweep's order."""
    wanted = [("mac", address) for address in range(12 * 1024)]
    wanted += [("vlan", address) for address in range(4096)]
    for depth in range(33):
        wanted += [("trie", depth * 1024 + node) for node in range(min(1 << depth, 1024))]
    wanted += [("record", address) for address in range(1024)]
    seen = []
    for line in open(options.log):
        fields = line.split()
        if fields and fields[0] == "scrub":
            seen.append((fields[3], int(fields[4], 16)))
    failures = []
    if len(seen) < len(wanted):
        failures.append(f"{len(seen)} scrub reads, a sweep is {len(wanted)}")
    for index, (want, got) in enumerate(zip(wanted, seen)):
        if want != got:
            failures.append(f"scrub read {index}: {got[0]} {got[1]:x}, expected {want[0]} {want[1]:x}")
            break
    if len(seen) > len(wanted) and seen[len(wanted)] != wanted[0]:
        failures.append(f"the read after the sweep is {seen[len(wanted)]}, expected {wanted[0]}")
    for failure in failures:
        print(failure)
    print(f"{min(len(seen), len(wanted))} of {len(wanted)} words read in order, {len(failures)} failures")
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
    option.add_argument("--prefix-hits", type=float, default=0.0,
                        help="share of prefix hit count reads and writes among the prefix-only commands")
    option.add_argument("--scrubs", type=Path, help="file of forced scrub reads of the crowded buckets")
    option.add_argument("--scrub-reads", type=int, default=200)
    option.add_argument("--prefix-aging", action="store_true", help="prefix aging on, records scrubbed")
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
    option.add_argument("--aging", action="store_true", help="aging deletes are raised (AGING_PERIOD not 0)")
    option.add_argument("--prefix-aging", action="store_true", help="prefix aging on")
    option.set_defaults(run=check_storm)

    option = commands.add_parser("sweep", help="check that a run's scrub reads sweep every word in order")
    option.add_argument("log", type=Path)
    option.set_defaults(run=sweep)

    option = commands.add_parser("protocol", help="commands, lookups and checks of a protocol case")
    option.add_argument("case", type=Path)
    option.add_argument("commands", type=Path)
    option.add_argument("lookups", type=Path)
    option.add_argument("expect", type=Path)
    option.add_argument("scrubs", type=Path)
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
