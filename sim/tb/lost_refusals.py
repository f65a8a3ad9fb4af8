#!/usr/bin/env python3
import argparse
import re
import sys

LISTED = re.compile(r"^refusal_queue: request (\d+) refused without an answer$")
MISSING = re.compile(r"^no out of order answer to request (\d+) \(line \d+\)$")
COUNT = re.compile(r"^(\d+) mismatches$")


# The model has no rule for a refusal that finds the refusal queue full, so it reports each lost refusal as a
# missing answer. The replay passes only if those are exactly the refusals that the testbench saw lost, and
# nothing else differs.
def main():
    parser = argparse.ArgumentParser(description="judge the model's replay of the refusal_queue test")
    parser.add_argument("model", help="output of ermine_model.check")
    parser.add_argument("code", type=int, help="exit code of ermine_model.check")
    parser.add_argument("log", help="output of the testbench")
    options = parser.parse_args()

    try:
        listed = [int(match.group(1)) for match in map(LISTED.match, open(options.log)) if match]
        replay = open(options.model).read().splitlines()
    except OSError as error:
        print(f"refusal check: cannot run: {error}")
        return 2
    missing = [int(match.group(1)) for match in map(MISSING.match, replay) if match]
    counts = [int(match.group(1)) for match in map(COUNT.match, replay) if match]

    failures = []
    if options.code not in (0, 1) or len(counts) != 1:
        failures.append(f"the replay did not finish (exit {options.code})")
    if not listed:
        failures.append("the testbench lists no lost refusal")
    if sorted(missing) != sorted(listed):
        failures.append(f"the replay misses the answers to {sorted(missing)}, the testbench lost {sorted(listed)}")
    if counts and counts[0] != len(missing):
        failures.append(f"{counts[0]} mismatches, {len(missing)} of them lost refusals")
    for failure in failures:
        print(f"refusal check: {failure}")
    print(f"refusal check: {'PASS' if not failures else 'FAIL'} ({len(listed)} lost refusals)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
