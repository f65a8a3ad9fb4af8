import argparse
import sys

from .core import ABSENT, DONE, ERROR, FULL, REFUSED, Model
from .scoreboard import OrderError, Scoreboard
from .slots import DESCRIPTOR_DATA, RESULT_DATA, DescriptorSlot, Gap, ResultSlot, SlotError
from .text import parse_command
from .words import GROUPS

LIMIT = 20

# status codes of the management chapter
STATUS_CODES = {DONE: 0, ABSENT: 1, FULL: 2, REFUSED: 3, ERROR: 4}


class LogError(ValueError):
    pass


def record_value(text):
    return None if text == "-" else int(text, 16)


def check(lines, output=sys.stdout):
    board = Scoreboard(Model())
    observed = [[], []]
    counters = {}
    mismatches = 0
    unchecked = None

    # replay in log order
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            kind = fields[0]
            if kind == "lookup":
                slot = DescriptorSlot.unpack(int(fields[2], 16))
                if slot.kind != DESCRIPTOR_DATA:
                    raise LogError("a lookup needs a descriptor slot")
                board.accept(int(fields[1]), slot.descriptor())
            elif kind == "gap":
                board.accept(int(fields[1]), Gap(int(fields[2], 16)))
            elif kind == "command":
                unchecked = board.update(parse_command(fields[1:]))
            elif kind == "hole":
                unchecked = board.update(parse_command(fields[3:]), (record_value(fields[1]), record_value(fields[2])))
            elif kind == "status":
                # code, hole count and write-hole flag reported for the command on the line before
                if unchecked is None:
                    raise LogError("a status line must follow its command or hole line")
                reported = (int(fields[1]), int(fields[2]), int(fields[3]))
                wanted = (STATUS_CODES[unchecked.status], unchecked.holes, int(unchecked.write_hole))
                if reported != wanted:
                    mismatches += 1
                    if mismatches <= LIMIT:
                        print(f"line {number}: status {reported} for {unchecked.command}, expected {wanted}",
                              file=output)
                unchecked = None
            elif kind == "result":
                observed[int(fields[1])].append(ResultSlot.unpack(int(fields[2], 16)))
            elif kind == "counters":
                if fields[1] not in GROUPS:
                    raise LogError(f"unknown table {fields[1]}")
                counters[fields[1]] = (int(fields[2]), int(fields[3]))
            else:
                raise LogError(f"unknown event {kind}")
        except (IndexError, ValueError, SlotError, OrderError) as error:
            raise LogError(f"line {number}: {error}") from error

    # compare lane by lane
    expected = board.drain()
    if not any(expected) and not any(observed):
        raise LogError("the log holds no lookup and no result")
    for lane in range(2):
        wanted = [ResultSlot(RESULT_DATA, *result) for result in expected[lane]]
        for index in range(max(len(wanted), len(observed[lane]))):
            want = wanted[index] if index < len(wanted) else None
            seen = observed[lane][index] if index < len(observed[lane]) else None
            if want != seen:
                mismatches += 1
                if mismatches <= LIMIT:
                    print(f"lane {lane} result {index}: expected {want}, observed {seen}", file=output)
        print(f"lane {lane}: {len(wanted)} results expected, {len(observed[lane])} observed", file=output)
    for table, (corrected, uncorrectable) in counters.items():
        model = board.model
        if (model.corrected[table], model.uncorrectable[table]) != (corrected, uncorrectable):
            mismatches += 1
            print(f"{table} counters: expected {model.corrected[table]} {model.uncorrectable[table]}, "
                  f"observed {corrected} {uncorrectable}", file=output)
    print(f"{mismatches} mismatches", file=output)
    return mismatches


def main(argv=None):
    parser = argparse.ArgumentParser(description="check a testbench log of lookups, updates and results")
    parser.add_argument("log")
    options = parser.parse_args(argv)
    try:
        with open(options.log) as stream:
            mismatches = check(stream.readlines())
    except (OSError, LogError) as error:
        print(f"check: {error}", file=sys.stderr)
        return 2
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
