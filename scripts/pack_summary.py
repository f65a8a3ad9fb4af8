#!/usr/bin/env python3
"""Print the packed utilization and fail when the pack report or log is incomplete.

Every FREQUENCY PORT of the timing constraints must show up as applied in the log, so a
flow that loses the timing file fails here rather than at place and route.
"""

import json
import re
import sys

RESOURCES = [('LUT4', 'TRELLIS_COMB'), ('TRELLIS_FF', 'TRELLIS_FF'), ('DP16KD', 'DP16KD'),
             ('EHXPLLL', 'EHXPLLL'), ('IO', 'TRELLIS_IO'), ('CLKDIVF', 'CLKDIVF'), ('ECLKSYNCB', 'ECLKSYNCB')]


def main():
    report_path, log_path, timing_path = sys.argv[1:4]
    with open(report_path) as handle:
        utilization = json.load(handle).get('utilization')
    if not utilization:
        print(f'pack: FAIL, {report_path} has no utilization')
        return 1

    status = 0
    for label, key in RESOURCES:
        entry = utilization.get(key)
        if entry is None:
            print(f'pack: FAIL, no {key} in the utilization')
            status = 1
            continue
        print(f'pack: {label:<10} {entry["used"]:>6} of {entry["available"]:>6}')
        if entry['used'] > entry['available']:
            status = 1

    # unconstrained or ignored constraints show up as warnings only
    with open(log_path, errors='replace') as handle:
        log = handle.read()
    warnings = [line.rstrip() for line in log.splitlines() if line.startswith('Warning')]
    applied = dict(re.findall(r"constraining clock net '([^']+)' to ([\d.]+) MHz", log))
    with open(timing_path) as handle:
        wanted = re.findall(r'FREQUENCY\s+PORT\s+"(\w+)"\s+([\d.]+)', handle.read(), re.IGNORECASE)
    if not wanted:
        print(f'pack: FAIL, no FREQUENCY PORT in {timing_path}')
        status = 1
    for port, figure in wanted:
        if port not in applied or abs(float(applied[port]) - float(figure)) > 0.01:
            print(f'pack: FAIL, nextpnr did not apply {figure} MHz to {port}')
            status = 1
        else:
            print(f'pack: clock {port} constrained to {applied[port]} MHz')
    for line in warnings:
        print(f'pack: {line}')
    if any('constraint' in line.lower() or 'lpf' in line.lower() for line in warnings):
        print('pack: FAIL, a constraint was not applied')
        status = 1
    return status


if __name__ == '__main__':
    sys.exit(main())
