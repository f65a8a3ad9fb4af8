#!/usr/bin/env python3
"""Check the FREQUENCY constraints against the clock inputs of the interface document.

Every input port of the top-level table whose name ends in _clock or starts with osc_
needs exactly one FREQUENCY PORT line with the figure given in its Use column. A port
without a figure takes the one of the same port on the other side (_a_ and _b_).
"""

import re
import sys


def clock_inputs(interface_path):
    with open(interface_path) as handle:
        text = handle.read()
    section = text.split('Top-level ports', 1)[1].split('Link bit timing', 1)[0]
    rows = re.findall(r'^``(\w+)``\s+(in|out|inout)\s+\d+\s+\S+\s+(.*)$', section, re.MULTILINE)
    if not rows:
        sys.exit('timing check: no port table found in ' + interface_path)
    figures = {}
    for name, direction, use in rows:
        if direction != 'in' or not (name.endswith('_clock') or name.startswith('osc_')):
            continue
        match = re.search(r'(\d+(?:\.\d+)?) MHz', use)
        figures[name] = float(match.group(1)) if match else None
    for name, figure in figures.items():
        if figure is None:
            partner = name.replace('_b_', '_a_') if '_b_' in name else name.replace('_a_', '_b_')
            figures[name] = figures.get(partner)
    return figures


def main():
    lpf_path, interface_path = sys.argv[1:3]
    expected = clock_inputs(interface_path)
    found = {}
    status = 0
    with open(lpf_path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split('#')[0].strip()
            if not text:
                continue
            match = re.fullmatch(r'FREQUENCY\s+PORT\s+"(\w+)"\s+([\d.]+)\s+MHZ\s*;', text, re.IGNORECASE)
            if not match:
                print(f'timing check: {lpf_path}:{number}: line not understood: {text}')
                status = 1
                continue
            name, figure = match.group(1), float(match.group(2))
            if name in found:
                print(f'timing check: {name} is constrained twice')
                status = 1
            found[name] = figure

    for name, figure in sorted(expected.items()):
        if figure is None:
            print(f'timing check: no frequency for {name} in the interface document')
            status = 1
        elif name not in found:
            print(f'timing check: {name} has no FREQUENCY constraint')
            status = 1
        elif abs(found[name] - figure) > 1e-6:
            print(f'timing check: {name} is constrained to {found[name]} MHz, the interface gives {figure} MHz')
            status = 1
        else:
            print(f'timing check: {name} {figure} MHz')
    for name in sorted(set(found) - set(expected)):
        print(f'timing check: {name} is not a clock input of the interface')
        status = 1
    print(f'timing check: {"PASS" if status == 0 else "FAIL"}')
    return status


if __name__ == '__main__':
    sys.exit(main())
