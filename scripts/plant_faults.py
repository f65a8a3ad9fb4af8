#!/usr/bin/env python3
"""Planted faults for CI.

A row finds its line by the line's text, so it follows the line when it moves, and a line
that was rewritten is found by similarity and gets the same operator again.
"""

import argparse
import concurrent.futures
import csv
import difflib
import glob
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

FIELDS = ['id', 'file', 'anchor', 'operator', 'replacement', 'status', 'note']
STATUSES = ('active', 'equivalent', 'removed')

OPERATORS = {
    'rtl': ['invert_condition', 'swap_equality', 'off_by_one', 'swap_comparison_operands',
            'stuck_at_0', 'stuck_at_1', 'delete_assignment'],
    'constraints': ['move_locate', 'change_io_type', 'change_frequency'],
    'flow': ['drop_pin_lpf', 'drop_timing_lpf'],
}

# make targets of the copy, tried in this order
CHECKS = {
    'rtl': ['lint', 'unit-descriptor', 'unit-transmit', 'unit-lookup', 'unit-update', 'unit-management', 'proof', 'sim', 'synth', 'pack'],
    'constraints': ['lint-lpf', 'unit-scripts', 'pack'],
    'flow': ['lint-lpf', 'unit-scripts', 'pack'],
}
CHECK_TIMEOUT = {'lint': 600, 'lint-lpf': 300, 'unit-descriptor': 900, 'unit-transmit': 900,
                 'unit-lookup': 900, 'unit-update': 900, 'unit-management': 900, 'proof': 1800, 'unit-scripts': 600, 'synth': 1800, 'pack': 1800, 'sim': 1800}
SIMILARITY = 0.6

# a check that is part of another passed on the unchanged tree when the whole did
PART_OF = {'lint-lpf': 'lint'}
PACKAGE_PINS = '/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json'


# design files and their kinds
def design_files(root='.'):
    files = {path: 'rtl' for path in sorted(glob.glob('rtl/**/*.sv', root_dir=root, recursive=True))}
    files.update({path: 'constraints' for path in sorted(glob.glob('constraints/*.lpf', root_dir=root))})
    files['Makefile'] = 'flow'
    return files


def flow_lines(lines):
    # only the pack recipe is exercised by the checks, so only its lines are drawn
    inside = False
    for index, line in enumerate(lines):
        if line.startswith('pack:'):
            inside = True
            continue
        if inside and not line.strip():
            return
        if inside:
            yield index


# operators: each takes a line and a random generator, and gives the faulty line or None
def balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == '(':
            depth += 1
        elif text[index] == ')':
            depth -= 1
            if depth == 0:
                return index
    return None


def code_part(line):
    return line.split('//')[0]


def condition_span(line):
    match = re.search(r'\bif\s*\(', code_part(line))
    if not match:
        return None
    end = balanced(line, match.end() - 1)
    return (match.end(), end) if end is not None else None


def invert_condition(line, rng):
    span = condition_span(line)
    if span is None:
        return None
    start, end = span
    return line[:start] + '!(' + line[start:end] + ')' + line[end:]


def swap_equality(line, rng):
    code = code_part(line)
    match = re.search(r'(?<![=!<>])(==|!=)(?!=)', code)
    if not match:
        return None
    swapped = '!=' if match.group(1) == '==' else '=='
    return line[:match.start()] + swapped + line[match.end():]


def off_by_one(line, rng):
    code = code_part(line)
    if re.match(r'\s*(module|import|package|`)', code):
        return None
    candidates = []
    depth = 0
    for match in re.finditer(r"\[|\]|(\d+)?'([sS]?[dDhHbB])([0-9a-fA-F_]+)|(?<![\w'$.])(\d+)(?![\w'.])", code):
        text = match.group(0)
        if text == '[':
            depth += 1
        elif text == ']':
            depth -= 1
        elif depth == 0 and not (match.group(1) == '1'):
            # a one-bit constant would only flip, which the stuck-at operators already cover
            candidates.append(match)
    if not candidates:
        return None
    match = candidates[0]
    if match.group(3) is not None:
        base = {'d': 10, 'h': 16, 'b': 2}[match.group(2)[-1].lower()]
        value = int(match.group(3).replace('_', ''), base) + 1
        width = int(match.group(1)) if match.group(1) else None
        if width:
            value %= 1 << width
        digits = {10: str(value), 16: format(value, 'x'), 2: format(value, 'b')}[base]
        text = (match.group(1) or '') + "'" + match.group(2) + digits
    else:
        text = str(int(match.group(4)) + 1)
    return line[:match.start()] + text + line[match.end():]


def swap_comparison_operands(line, rng):
    span = condition_span(line)
    if span is None:
        return None
    start, end = span
    condition = line[start:end]
    operand = r"[\w.\[\]:']+"
    match = re.search(rf'({operand})\s*(<=|>=|(?<![<>])<(?![<=])|(?<![<>-])>(?![>=]))\s*({operand})', condition)
    if not match:
        return None
    swapped = f'{match.group(3)} {match.group(2)} {match.group(1)}'
    return line[:start + match.start()] + swapped + line[start + match.end():]


ASSIGNMENT = re.compile(r'^(\s*(?:assign\s+)?)([\w.\[\]:{}, ]+?)(\s*(?:<=|=)\s*)(.+?)(;\s*(?://.*)?)$')
DECLARATION = re.compile(r'\b(logic|wire|reg|parameter|localparam|input|output|inout|int|integer|genvar|'
                         r'typedef|for|if|else|case|return|function|task)\b')


def assignment(line):
    if DECLARATION.search(code_part(line)):
        return None
    match = ASSIGNMENT.match(line.rstrip('\n'))
    # lint sinks such as "assign unused = ..." drive nothing
    if match and 'unused' in match.group(2):
        return None
    return match


LITERAL = re.compile(r"^(\d*'[sS]?[dDhHbB][0-9a-fA-F_xXzZ]+|'[01xXzZ]|\d+)$")


def stuck_at(value):
    def operator(line, rng):
        match = assignment(line)
        # a constant right-hand side gives no fault or one the other operators already make
        if not match or LITERAL.match(match.group(4).strip()):
            return None
        return match.group(1) + match.group(2) + match.group(3) + value + match.group(5)
    return operator


def delete_assignment(line, rng):
    match = assignment(line)
    if not match:
        return None
    # a null statement keeps an unbraced if or else legal
    return match.group(1).replace('assign', '').rstrip() + ';' if 'assign' in match.group(1) else \
        re.match(r'\s*', line).group(0) + ';'


def used_balls(context):
    return set(re.findall(r'SITE\s+"(\w+)"', context))


def move_locate(line, rng, context=''):
    match = re.search(r'(LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")(\w+)(")', line)
    if not match:
        return None
    with open(PACKAGE_PINS) as handle:
        balls = sorted(json.load(handle)['packages']['CABGA381'])
    free = [ball for ball in balls if ball not in used_balls(context)]
    ball = rng.choice(free)
    return line[:match.start(2)] + ball + line[match.end(2):]


def change_io_type(line, rng):
    match = re.search(r'IO_TYPE=(\w+)', line)
    if not match:
        return None
    other = {'LVDS': 'LVCMOS25', 'LVCMOS33': 'LVCMOS25', 'LVCMOS25': 'LVCMOS33'}.get(match.group(1))
    if other is None:
        return None
    return line[:match.start(1)] + other + line[match.end(1):]


def change_frequency(line, rng):
    match = re.search(r'(FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+)([\d.]+)', line)
    if not match:
        return None
    value = float(match.group(2)) / 2
    text = f'{value:g}'
    return line[:match.start(2)] + text + line[match.end(2):]


def edit_comment(line, rng):
    # for the runner's own test only: a change that no check can see
    if '#' not in line and '//' not in line:
        return None
    return line + ' (edited)'


def drop_option(option):
    def operator(line, rng):
        if option not in line:
            return None
        return line.replace(' ' + option, '', 1)
    return operator


OPERATOR_FUNCTIONS = {
    'invert_condition': invert_condition,
    'swap_equality': swap_equality,
    'off_by_one': off_by_one,
    'swap_comparison_operands': swap_comparison_operands,
    'stuck_at_0': stuck_at("'0"),
    'stuck_at_1': stuck_at("'1"),
    'delete_assignment': delete_assignment,
    'move_locate': move_locate,
    'change_io_type': change_io_type,
    'change_frequency': change_frequency,
    'drop_pin_lpf': drop_option('--lpf $(PIN_LPF)'),
    'drop_timing_lpf': drop_option('--lpf $(TIMING_LPF)'),
    'edit_comment': edit_comment,
}


def apply_operator(name, line, rng, context):
    function = OPERATOR_FUNCTIONS[name]
    if name == 'move_locate':
        return function(line, rng, context)
    return function(line, rng)


# table
def read_table(path):
    if not os.path.isfile(path):
        return []
    with open(path, newline='') as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        if row['status'] not in STATUSES:
            sys.exit(f'faults: row {row["id"]} has status {row["status"]!r}, not one of {STATUSES}')
    return rows


def write_table(path, rows):
    with open(path, 'w', newline='') as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator='\n')
        writer.writeheader()
        writer.writerows(rows)


def draw(args):
    rows = read_table(args.table)
    taken = {(row['file'], row['anchor']) for row in rows}
    rng = random.Random(f'{args.seed}:{len(rows)}')
    files = design_files()
    wanted = {'rtl': args.rtl, 'constraints': args.constraints, 'flow': args.flow}
    next_id = max([int(row['id'][1:]) for row in rows] + [0]) + 1

    for kind, count in wanted.items():
        candidates = []
        for path, file_kind in files.items():
            if file_kind != kind:
                continue
            with open(path) as handle:
                lines = handle.read().splitlines()
            indices = flow_lines(lines) if kind == 'flow' else range(len(lines))
            context = '\n'.join(lines)
            for index in indices:
                line = lines[index]
                stripped = line.strip()
                if not stripped or stripped.startswith(('//', '#')) or (path, line) in taken:
                    continue
                if lines.count(line) > 1:
                    continue
                operators = [name for name in OPERATORS[kind]
                             if apply_operator(name, line, random.Random(0), context) not in (None, line)]
                if operators:
                    candidates.append((path, line, operators, context))
        rng.shuffle(candidates)
        for path, line, operators, context in candidates[:count]:
            operator = rng.choice(operators)
            replacement = apply_operator(operator, line, random.Random(f'F{next_id}'), context)
            rows.append({'id': f'F{next_id}', 'file': path, 'anchor': line, 'operator': operator,
                         'replacement': replacement, 'status': 'active', 'note': f'drawn with seed {args.seed}'})
            print(f'F{next_id}: {path}: {operator}\n  - {line.strip()}\n  + {replacement.strip()}')
            next_id += 1
        if len(candidates) < count:
            print(f'faults: only {len(candidates)} {kind} lines could take a fault')
    write_table(args.table, rows)
    return 0


# planting
def locate(row, root):
    # exact text first, then the most similar line of any design file of the same kind
    path = os.path.join(root, row['file'])
    if os.path.isfile(path):
        with open(path) as handle:
            lines = handle.read().splitlines()
        if row['anchor'] in lines:
            return row['file'], lines.index(row['anchor']), row['replacement']
    kind = design_files_kind(row['file'])
    best = (0.0, None, None)
    for candidate in design_files_in(root, kind):
        with open(os.path.join(root, candidate)) as handle:
            lines = handle.read().splitlines()
        for index, line in enumerate(lines):
            ratio = difflib.SequenceMatcher(None, row['anchor'].strip(), line.strip()).ratio()
            if ratio > best[0]:
                best = (ratio, candidate, index)
    if best[0] < SIMILARITY:
        return None
    candidate, index = best[1], best[2]
    with open(os.path.join(root, candidate)) as handle:
        text = handle.read()
    line = text.splitlines()[index]
    replacement = apply_operator(row['operator'], line, random.Random(row['id']), text)
    if replacement in (None, line):
        return None
    return candidate, index, replacement


def design_files_kind(path):
    if path.startswith('rtl/'):
        return 'rtl'
    if path.startswith('constraints/'):
        return 'constraints'
    return 'flow'


def design_files_in(root, kind):
    return [path for path, file_kind in design_files(root).items() if file_kind == kind]


def copy_design(destination):
    tracked = subprocess.run(['git', 'ls-files', '--cached', '--others', '--exclude-standard'],
                             capture_output=True, text=True, check=True).stdout.splitlines()
    for path in tracked:
        if path == 'build' or path.startswith('build/') or not os.path.isfile(path):
            continue
        target = os.path.join(destination, path)
        os.makedirs(os.path.dirname(target) or destination, exist_ok=True)
        shutil.copy2(path, target)


def run_check(root, check, log_path, make_args):
    # a copy builds in its own folder, whatever the calling make was given
    environment = {name: value for name, value in os.environ.items()
                   if name not in ('MAKEFLAGS', 'MFLAGS', 'MAKELEVEL', 'MAKEOVERRIDES')}
    started = time.monotonic()
    try:
        with open(log_path, 'w') as log:
            status = subprocess.run(['make', '--no-print-directory', check] + make_args, cwd=root, stdout=log,
                                    stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, env=environment,
                                    timeout=CHECK_TIMEOUT[check]).returncode
    except subprocess.TimeoutExpired:
        return 'timeout', time.monotonic() - started
    return ('pass' if status == 0 else 'fail'), time.monotonic() - started


def run_fault(row, work, make_args, unusable, synthesis):
    root = os.path.join(work, row['id'])
    shutil.rmtree(root, ignore_errors=True)
    os.makedirs(root)
    copy_design(root)
    found = locate(row, root)
    if found is None:
        return {'id': row['id'], 'result': 'anchor lost', 'checks': []}
    path, index, replacement = found

    # the synthesis stage decides from content, so a copy of its results is only reused when no input changed
    if os.path.isfile(os.path.join(synthesis, 'synth.stamp')):
        shutil.copytree(synthesis, os.path.join(root, 'build', 'synth'))
    full = os.path.join(root, path)
    with open(full) as handle:
        lines = handle.read().split('\n')
    original = lines[index]
    lines[index] = replacement
    with open(full, 'w') as handle:
        handle.write('\n'.join(lines))

    checks = []
    result = 'missed'
    for check in CHECKS[design_files_kind(row['file'])]:
        if check in unusable:
            checks.append((check, 'skipped', 0))
            continue
        verdict, seconds = run_check(root, check, os.path.join(root, f'check-{check}.log'), make_args)
        checks.append((check, verdict, seconds))
        if verdict == 'fail':
            result = f'caught by {check}'
            break
    return {'id': row['id'], 'result': result, 'checks': checks, 'file': path, 'line': index + 1,
            'original': original, 'replacement': replacement}


def run_baseline(checks, work, make_args):
    root = os.path.join(work, 'baseline')
    shutil.rmtree(root, ignore_errors=True)
    os.makedirs(root)
    copy_design(root)
    results = []
    for check in checks:
        verdict, seconds = run_check(root, check, os.path.join(root, f'check-{check}.log'), make_args)
        results.append((check, verdict, seconds))
    return results


def run(args):
    rows = read_table(args.table)
    active = [row for row in rows if row['status'] == 'active']
    problems = []
    if len(active) < args.minimum:
        problems.append(f'{len(active)} active faults, at least {args.minimum} are needed')
    if args.minimum >= 3 and not any(design_files_kind(row['file']) != 'rtl' for row in active):
        problems.append('no active fault in the constraints or the flow settings')

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    needed = []
    for row in active:
        for check in CHECKS[design_files_kind(row['file'])]:
            if check not in needed:
                needed.append(check)

    # a check that fails on the unchanged design cannot catch a fault, so it is left out
    unusable = set()
    if args.baseline_passed is not None:
        passed = set(args.baseline_passed)
        for check in needed:
            if check not in passed and PART_OF.get(check) not in passed:
                unusable.add(check)
                problems.append(f'the unchanged design did not pass {check}, so that check is left out')
        print('faults: baseline taken from the checks that passed on the unchanged tree: ' +
              ', '.join(check for check in needed if check not in unusable))
    elif args.no_baseline:
        print('faults: baseline not run here, the unchanged design must pass ' + ', '.join(needed))
    else:
        for check, verdict, seconds in run_baseline(needed, work, args.make_args):
            print(f'faults: baseline {check}: {verdict} ({seconds:.0f} s)')
            if verdict != 'pass':
                unusable.add(check)
                problems.append(f'the unchanged design does not pass {check}, so that check is left out')

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_fault, row, work, args.make_args, unusable, args.synthesis) for row in active]
        results = [job.result() for job in jobs]

    for row in rows:
        if row['status'] != 'active':
            print(f'faults: {row["id"]} {row["operator"]} in {row["file"]}: {row["status"]}, not run ({row["note"]})')
    caught = 0
    for result in results:
        row = next(item for item in rows if item['id'] == result['id'])
        trail = ', '.join(f'{check} {verdict} {seconds:.0f} s' for check, verdict, seconds in result['checks'])
        where = f'{result.get("file", row["file"])}:{result.get("line", "?")}'
        print(f'faults: {row["id"]} {row["operator"]} at {where}: {result["result"]} [{trail}]')
        if 'replacement' in result:
            print(f'    - {result["original"].strip()}\n    + {result["replacement"].strip()}')
        if result['result'].startswith('caught'):
            caught += 1
        else:
            problems.append(f'{row["id"]} {result["result"]}')

    for problem in problems:
        print(f'faults: FAIL: {problem}')
    print(f'faults: {caught} caught, {len(results) - caught} missed of {len(results)} active')
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    draw_parser = commands.add_parser('draw')
    draw_parser.add_argument('--table', default='tests/faults/table.csv')
    draw_parser.add_argument('--seed', type=int, required=True)
    draw_parser.add_argument('--rtl', type=int, default=0)
    draw_parser.add_argument('--constraints', type=int, default=0)
    draw_parser.add_argument('--flow', type=int, default=0)
    run_parser = commands.add_parser('run')
    run_parser.add_argument('--table', default='tests/faults/table.csv')
    run_parser.add_argument('--work', default='build/faults')
    run_parser.add_argument('--jobs', type=int, default=6)
    run_parser.add_argument('--minimum', type=int, default=3)
    run_parser.add_argument('--no-baseline', action='store_true')
    run_parser.add_argument('--baseline-passed', nargs='*', metavar='CHECK',
                            help='skip the baseline, the unchanged tree passed these checks and no others')
    run_parser.add_argument('--synthesis', default=os.path.join('build', 'synth'),
                            help='synthesis results of the unchanged tree, reused while the netlist inputs match')
    run_parser.add_argument('--make-args', nargs='*', default=[], help='VARIABLE=value for every check')
    args = parser.parse_args()
    return draw(args) if args.command == 'draw' else run(args)


if __name__ == '__main__':
    sys.exit(main())
