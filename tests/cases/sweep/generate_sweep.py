#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPOSITORY / "model"))
sys.path.insert(0, str(REPOSITORY / "sim" / "unit" / "update"))

from ermine_model.core import (DONE, DefaultTagWrite, ErrorInject, HitRead, HitWrite, MacDelete,  # noqa: E402
                               MacInsert, Model, PortWrite, PrecedenceWrite, PrefixDelete, PrefixInsert, VlanWrite,
                               prefix_mask)
from update_cases import storm_commands, write_commands  # noqa: E402

CORE_MHZ = 75
FRAME = 6
FRAME_CYCLES = 450
WORD_BITS = {"vlan": 24, "mac": 90, "trie": 40, "record": 24}
INJECTED = ("mac", "vlan", "trie", "record")

# host routes that no lookup address reaches, so their prefixes only age
IDLE_BASE = 0xC6120000


def parse_schedule(text):
    phases = []
    for item in text.split(","):
        name, length = item.split(":")
        if name not in ("quiet", "churn", "busy"):
            raise SystemExit(f"unknown phase {name}")
        phases.append((name, int(float(length) * CORE_MHZ)))
    return phases


def main():
    parser = argparse.ArgumentParser(description="stimulus of the scrub and aging sweep run")
    parser.add_argument("output", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--macs", type=int, default=8192)
    parser.add_argument("--prefixes", type=int, default=1024)
    parser.add_argument("--vlans", type=int, default=64)
    parser.add_argument("--idle", type=int, default=64, help="bindings that no lookup names")
    parser.add_argument("--cancel", type=int, default=8,
                        help="idle bindings looked up when their aging delete is raised")
    parser.add_argument("--quarantined", type=int, default=16,
                        help="idle bindings that carry the quarantine flag, which no sweep may age")
    parser.add_argument("--quarantine-share", type=float, default=0.05,
                        help="share of the other bindings inserted with the flag; half the re-inserts of the churn "
                             "change it")
    parser.add_argument("--idle-prefixes", type=int, default=32)
    parser.add_argument("--schedule", required=True,
                        help="phases after the load, name:microseconds, names quiet, churn (1 M/s of MAC updates) "
                             "and busy (prefix updates every 75 cycles)")
    parser.add_argument("--repeat", type=str, default="",
                        help="phases repeated after the schedule, in the same form")
    parser.add_argument("--total-us", type=float, default=0.0, help="length of the schedule with its repeats")
    options = parser.parse_args()

    generator = random.Random(options.seed)
    model = Model()
    commands = []
    delays = []
    phases = []

    def send(command, delay=0):
        outcome = model.apply(command)
        commands.append(command)
        delays.append(delay)
        return outcome

    # keys: idle ones first, then the bindings that lookups keep alive, then a reserve for the churn
    vlans = generator.sample(range(1, 4096), options.vlans)
    used = set()

    def new_key():
        while True:
            key = generator.choice(vlans) << 48 | generator.getrandbits(48)
            if key not in used:
                used.add(key)
                return key

    loaded = [new_key() for _ in range(options.macs)]
    idle = loaded[:options.idle]
    cancel = idle[:options.cancel]
    quarantined = idle[options.cancel:options.cancel + options.quarantined]
    live = loaded[options.idle:]
    flagged = set(quarantined) | {key for key in live if generator.random() < options.quarantine_share}
    if len(quarantined) < options.quarantined:
        raise SystemExit("fewer idle bindings than --cancel and --quarantined need")

    # prefixes: idle host routes, then random prefixes of 8 to 32 bits
    prefixes = [(IDLE_BASE | index, 32) for index in range(options.idle_prefixes)]

    # routes four apart branch from nodes of their own at depth 31, so rewriting one leaves the others' nodes
    routes = prefixes[::4]
    taken = set(prefixes)
    while len(prefixes) < options.prefixes:
        length = generator.choice((8, 12, 16, 20, 22, 24, 24, 26, 28, 30, 32, generator.randrange(8, 33)))
        address = generator.getrandbits(32) & prefix_mask(length)
        if (address >> 17) == (IDLE_BASE >> 17) or (address, length) in taken:
            continue
        taken.add((address, length))
        prefixes.append((address, length))
    live_prefixes = prefixes[options.idle_prefixes:]
    generator.shuffle(prefixes)

    # load, back to back
    phases.append(("load", len(commands), 0))
    send(PrecedenceWrite(0x2A3))
    send(DefaultTagWrite(0x0DEF))
    for port in range(48):
        send(PortWrite(port, 0x1000 | port, generator.random() < 0.75))
    for vlan in vlans:
        send(VlanWrite(vlan, 0x2000 | vlan, generator.random() < 0.8))
    order = list(loaded)
    generator.shuffle(order)
    for key in order:
        insert = MacInsert(key >> 48, key & ((1 << 48) - 1), generator.getrandbits(16), key in flagged)
        if send(insert).status != DONE:
            raise SystemExit(f"load insert of {key:x} not done")
    for address, length in prefixes:
        if send(PrefixInsert(address, length, generator.getrandbits(16))).status != DONE:
            raise SystemExit(f"load insert of {address:08x}/{length} not done")

    # the cancelled keys age at their first scrub read, which comes right after the load, and the quarantined
    # idle keys would too but for the flag
    for key in cancel + quarantined:
        send(HitWrite(0, key >> 48, key & ((1 << 48) - 1), 0))

    # phases
    schedule = parse_schedule(options.schedule)
    if options.repeat:
        repeat = parse_schedule(options.repeat)
        total = int(options.total_us * CORE_MHZ)
        while sum(length for _, length in schedule) < total:
            schedule += repeat
    held = set(live)
    reserve = []
    injections = 0

    # an injected word must stay as written until the sweep reaches it, so the mac key of an injection is never
    # deleted, each vlan is written once, and nodes and records are injected under the idle routes, which no
    # churn touches
    injected_vlans = list(vlans)
    generator.shuffle(injected_vlans)
    gap = 0
    for name, length in schedule:
        phases.append((name, len(commands), length))
        if name == "quiet":
            gap += length
            continue
        if name == "churn":
            frames = max(1, length // FRAME_CYCLES)
            for frame in range(frames):
                batch = []
                if frame == frames // 2:
                    table = INJECTED[injections % len(INJECTED)]
                    injections += 1
                    injected = ErrorInject(table, (generator.randrange(WORD_BITS[table]),))
                    if table == "mac":
                        key = new_key()
                        reserve.append(key)
                        batch.append(injected)
                        batch.append(MacInsert(key >> 48, key & ((1 << 48) - 1), generator.getrandbits(16)))
                    elif table == "vlan":
                        batch.append(injected)
                        batch.append(VlanWrite(injected_vlans.pop(), generator.getrandbits(16), True))
                    else:
                        address, length = routes.pop()
                        batch.append(PrefixDelete(address, length))
                        batch.append(injected)
                        batch.append(PrefixInsert(address, length, generator.getrandbits(16)))
                while len(batch) < FRAME:
                    kind = generator.random()
                    if kind < 0.40:
                        key = new_key()
                        reserve.append(key)
                        held.add(key)
                        batch.append(MacInsert(key >> 48, key & ((1 << 48) - 1), generator.getrandbits(16)))
                    elif kind < 0.80:
                        key = new_key() if generator.random() < 0.02 else held.pop()
                        batch.append(MacDelete(key >> 48, key & ((1 << 48) - 1)))
                    elif kind < 0.93:
                        key = generator.choice(live)
                        if key in held:
                            if generator.random() < 0.5:
                                flagged ^= {key}
                            batch.append(MacInsert(key >> 48, key & ((1 << 48) - 1), generator.getrandbits(16),
                                                   key in flagged))
                    elif kind < 0.97:
                        key = generator.choice(live)
                        batch.append(HitRead(0, key >> 48, key & ((1 << 48) - 1)))
                    else:
                        address, length = generator.choice(live_prefixes)
                        batch.append(HitRead(1, length, address))
                for index, command in enumerate(batch):
                    outcome = send(command, gap if index == 0 else 0)
                    if isinstance(command, MacInsert) and outcome.status != DONE:
                        held.discard(command.vlan << 48 | command.mac)
                gap = FRAME_CYCLES
            gap = 0
        else:
            # a prefix update every 75 cycles keeps a plan or an entry in the engine all the time
            for count in range(max(2, length // CORE_MHZ) // 2):
                address, length = generator.choice(live_prefixes)
                send(PrefixDelete(address, length), gap)
                send(PrefixInsert(address, length, generator.getrandbits(16)), CORE_MHZ)
                gap = CORE_MHZ
            gap = 0
    phases.append(("end", len(commands), gap))
    if gap:
        # the tail of a schedule that ends quiet is kept with a command that writes the precedence in force
        send(PrecedenceWrite(0x2A3), gap)

    options.output.mkdir(parents=True, exist_ok=True)
    write_commands(options.output / "commands.txt", commands, delays)

    # the unit testbench's command file must carry the flag, or the run would exercise none
    written = sum(1 for command in storm_commands(options.output / "commands.txt")
                  if isinstance(command, MacInsert) and getattr(command, "quarantine", False))
    wanted = sum(1 for command in commands if isinstance(command, MacInsert) and command.quarantine)
    if written != wanted:
        raise SystemExit(f"the command file carries {written} of {wanted} quarantine flags")

    # lookups: every binding but the idle ones, the reserve, misses, and addresses under the live prefixes
    pool = []
    for key in live + reserve:
        address, length = generator.choice(live_prefixes)
        ipv4 = address | (generator.getrandbits(32 - length) if length < 32 else 0)
        if generator.random() < 0.05:
            ipv4 = generator.getrandbits(32)
        pool.append((generator.randrange(64), key >> 48, key & ((1 << 48) - 1), ipv4))
    for _ in range(len(pool) // 20):
        pool.append((generator.randrange(64), generator.choice(vlans), generator.getrandbits(48),
                     generator.getrandbits(32)))
    generator.shuffle(pool)
    with open(options.output / "pool.txt", "w") as stream:
        for port, vlan, mac, ipv4 in pool:
            if (ipv4 >> 17) == (IDLE_BASE >> 17):
                ipv4 ^= 1 << 31
            stream.write(f"{port:x} {vlan:x} {mac:x} {ipv4:x}\n")
    with open(options.output / "cancel.txt", "w") as stream:
        for key in cancel:
            stream.write(f"{key >> 48:x} {key & ((1 << 48) - 1):x}\n")
    with open(options.output / "idle.txt", "w") as stream:
        for key in idle[options.cancel + options.quarantined:]:
            stream.write(f"{key >> 48:x} {key & ((1 << 48) - 1):x}\n")
    with open(options.output / "quarantined.txt", "w") as stream:
        for key in quarantined:
            stream.write(f"{key >> 48:x} {key & ((1 << 48) - 1):x}\n")
    with open(options.output / "phases.txt", "w") as stream:
        for name, first, length in phases:
            stream.write(f"{name} {first} {length}\n")

    # prefix aging on
    (options.output / "scrubs.txt").write_text("a 1\n")
    print(f"{len(commands)} commands, {len(pool)} lookup descriptors, {len(phases) - 2} phases after the load, "
          f"{injections} injections, {wanted} flagged inserts, "
          f"schedule {sum(length for _, length in schedule) / CORE_MHZ:.0f} us")


if __name__ == "__main__":
    main()
