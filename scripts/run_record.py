#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import struct
import subprocess
import sys
import zlib

UTILIZATION = [
    ('LUT4', 'TRELLIS_COMB'),
    ('TRELLIS_FF', 'TRELLIS_FF'),
    ('DP16KD', 'DP16KD'),
    ('EHXPLLL', 'EHXPLLL'),
    ('IO', 'TRELLIS_IO'),
]

PALETTE = [
    (230, 25, 75), (60, 180, 75), (0, 130, 200), (245, 130, 48), (145, 30, 180), (70, 240, 240),
    (240, 50, 230), (210, 245, 60), (250, 190, 212), (0, 128, 128), (170, 110, 40), (128, 0, 0),
    (170, 255, 195), (128, 128, 0), (0, 0, 128), (128, 128, 128),
]


AIMED_MARGIN_NS = 0.5

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BOUNDS = os.path.join(REPOSITORY, 'flow', 'crossing_bounds.csv')
BOUNDS_COLUMNS = ['crossing', 'part', 'launch', 'capture', 'source', 'destination', 'bound_ps', 'reason']
PATTERN_COLUMNS = ('launch', 'capture', 'source', 'destination')
SIDES = ('a', 'b')
LISTED = 10


def clock_name(name):
    return name.replace('$glbnet$', '')


def tool_version(command):
    try:
        text = subprocess.run(command, capture_output=True, text=True, timeout=60,
                              stdin=subprocess.DEVNULL)
        lines = (text.stdout + text.stderr).strip().splitlines()
        return lines[0] if lines else 'unknown'
    except (OSError, subprocess.SubprocessError):
        return 'not found'


def commit():
    try:
        head = subprocess.run(['git', 'rev-parse', '--short', 'HEAD'], capture_output=True, text=True,
                              timeout=30).stdout.strip()
        dirty = subprocess.run(['git', 'status', '--porcelain'],
                               capture_output=True, text=True, timeout=30).stdout.strip()
    except (OSError, subprocess.SubprocessError):
        return 'unknown'
    if not head:
        return 'no commit'
    return head + (' with local changes' if dirty else '')


def source_commit(run_dir):
    path = os.path.join(run_dir, 'source.txt')
    if not os.path.isfile(path):
        return 'not recorded'
    with open(path) as handle:
        return handle.read().strip() or 'not recorded'


def load_json(path):
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        return json.load(handle)


def parse_log(path):
    result = {'fmax': {}, 'cross_domain': [], 'errors': [], 'present': os.path.isfile(path),
              'router1': {'arcs': None, 'iterations': None, 'remaining': None, 'seconds': None},
              'placer_seconds': None}
    if not result['present']:
        return result
    fmax_line = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
    cross_line = re.compile(r'Max delay (.+?)\s+-> (.+?)\s*: ([\d.]+) ns')
    progress_line = re.compile(r'Info:\s+(\d+) \|\s+\d+\s+\d+ \|\s+\d+\s+\d+ \|\s+(\d+)\|')
    router1 = result['router1']
    with open(path, errors='replace') as handle:
        for line in handle:
            match = progress_line.search(line)
            if match:
                router1['iterations'], router1['remaining'] = int(match.group(1)), int(match.group(2))
                continue
            match = re.search(r'Routing (\d+) arcs', line)
            if match:
                router1['arcs'] = int(match.group(1))
                continue
            match = re.search(r'Router1 time ([\d.]+)s', line)
            if match:
                router1['seconds'] = float(match.group(1))
                continue
            match = re.search(r'SA placement time ([\d.]+)s', line)
            if match:
                result['placer_seconds'] = float(match.group(1))
            match = fmax_line.search(line)
            if match:
                # the last report of a clock is the routed one
                result['fmax'][match.group(1)] = {
                    'achieved': float(match.group(2)), 'constraint': float(match.group(4)),
                    'verdict': match.group(3)}
                continue
            match = cross_line.search(line)
            if match:
                result['cross_domain'].append((match.group(1).strip(), match.group(2).strip(),
                                               float(match.group(3))))
                continue
            if line.startswith('ERROR') or 'FAIL' in line:
                result['errors'].append(line.rstrip())
    # the placer and the router each print the table, the router's comes last
    seen = {}
    for start, end, delay in result['cross_domain']:
        seen[(start, end)] = delay
    result['cross_domain'] = [(start, end, delay) for (start, end), delay in seen.items()]
    return result


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    raw = b''.join(b'\x00' + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n')
        handle.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        handle.write(chunk(b'IEND', b''))


def unit_of(cell_name):
    if cell_name.startswith('$'):
        return '(tool)'
    if '.' not in cell_name:
        return '(top)'
    return cell_name.split('.', 1)[0]


def placement_picture(placement, path, scale=4):
    width_tiles = max(item[2] for item in placement) + 1
    height_tiles = max(item[3] for item in placement) + 1
    counts = {}
    totals = {}
    for name, kind, x, y in placement:
        unit = unit_of(name)
        totals[unit] = totals.get(unit, 0) + 1
        tile = counts.setdefault((x, y), {})
        tile[unit] = tile.get(unit, 0) + 1
    units = sorted(totals, key=lambda unit: -totals[unit])
    colour = {unit: PALETTE[index % len(PALETTE)] for index, unit in enumerate(units)}

    width = width_tiles * scale
    height = height_tiles * scale
    pixels = bytearray([255]) * (width * height * 3)
    for row in range(height):
        for column in range(width):
            if row % scale != scale - 1 and column % scale != scale - 1:
                offset = (row * width + column) * 3
                pixels[offset:offset + 3] = b'\xe6\xe6\xe6'
    for (x, y), tile in counts.items():
        unit = max(tile, key=lambda name: tile[name])
        red, green, blue = colour[unit]
        for row in range(y * scale, y * scale + scale - 1):
            for column in range(x * scale, x * scale + scale - 1):
                offset = (row * width + column) * 3
                pixels[offset:offset + 3] = bytes((red, green, blue))
    write_png(path, width, height, pixels)
    return [(unit, '#%02x%02x%02x' % colour[unit], totals[unit]) for unit in units]


# core units, first match wins. A lookup core cell of neither table takes its lane from a lane index in its
# name, or else from the half of the lane-indexed vector that drives its output net
CORE_UNITS = [
    ('lane 0', (40, 110, 220)),
    ('lane 1', (60, 180, 75)),
    ('MAC tables', (230, 25, 75)),
    ('trie', (245, 130, 48)),
    ('update engine', (145, 30, 180)),
    ('scrubber and hit counters', (240, 50, 230)),
]
OTHER_COLOUR = (150, 150, 150)
EMPTY_COLOUR = (230, 230, 230)
SCRUBBER = re.compile(r'(scrub|aging|write_back|report|engine_report|count_|second|sweep)')
MAC = re.compile(r'(mac|bucket|hole_bucket_read|hole_mac_valid)([._\[]|$)')
TRIE = re.compile(r'(level\[|records|trie_log|record_log|walk|walker\[|node|hole_node_read|hole_record_read|record|'
                  r'leaf_match|ipv4_source|events|trie_)')
COUNTERS = re.compile(r'(counting\[|prefix_counting\[|prefix_counted|prefix_hit_address|prefix_slot|count_|counts|hit_|'
                      r'hole_count_)')
LANE_BLOCK = re.compile(r'\w+\[([01])\]')
VECTOR_BIT = re.compile(r'(core\.lookup\.\w+)\[(\d+)\]')


def core_unit(name, net, widths):
    if name.startswith('core.updates.'):
        return 'scrubber and hit counters' if SCRUBBER.match(name[13:]) else 'update engine'
    if name.startswith('core.lane['):
        return f'lane {name[10]}'
    if not name.startswith('core.lookup.'):
        return None
    signal = name[12:]
    if MAC.match(signal):
        return 'MAC tables'
    if TRIE.match(signal):
        return 'trie'
    if COUNTERS.match(signal):
        return 'scrubber and hit counters'
    block = LANE_BLOCK.match(signal)
    if block:
        return f'lane {block.group(1)}'
    bit = VECTOR_BIT.fullmatch(net or '')
    if bit and widths.get(bit.group(1), 0) > 1:
        return f'lane {int(2 * int(bit.group(2)) >= widths[bit.group(1)])}'
    return None


def core_picture(design_path, path, scale=4):
    with open(design_path) as handle:
        module = next(iter(json.load(handle)['modules'].values()))
    bit_names = {}
    widths = {}
    for name, net in module['netnames'].items():
        for bit in net['bits']:
            if isinstance(bit, int):
                bit_names.setdefault(bit, name)
        vector = VECTOR_BIT.fullmatch(name)
        if vector:
            widths[vector.group(1)] = max(widths.get(vector.group(1), 0), int(vector.group(2)) + 1)

    tiles = {}
    totals = {}
    width_tiles = height_tiles = 0
    for name, cell in module['cells'].items():
        location = re.match(r'X(\d+)/Y(\d+)/', cell.get('attributes', {}).get('NEXTPNR_BEL', ''))
        if not location:
            continue
        x, y = int(location.group(1)), int(location.group(2))
        width_tiles, height_tiles = max(width_tiles, x + 1), max(height_tiles, y + 1)
        net = None
        for port, direction in cell.get('port_directions', {}).items():
            bits = cell['connections'].get(port, [])
            if direction == 'output' and bits and isinstance(bits[0], int):
                net = bit_names.get(bits[0])
                break
        unit = core_unit(name, net, widths)
        totals[unit] = totals.get(unit, 0) + 1
        tile = tiles.setdefault((x, y), {})
        tile[unit] = tile.get(unit, 0) + 1
    if not tiles:
        raise ValueError(f'{design_path} holds no placed cell')

    colour = dict(CORE_UNITS)
    colour[None] = OTHER_COLOUR
    width = width_tiles * scale
    height = height_tiles * scale
    pixels = bytearray([255]) * (width * height * 3)
    for x in range(width_tiles):
        for y in range(height_tiles):
            tile = tiles.get((x, y))
            shade = colour[max(tile, key=lambda unit: tile[unit])] if tile else EMPTY_COLOUR
            for row in range(y * scale, y * scale + scale - 1):
                for column in range(x * scale, x * scale + scale - 1):
                    offset = (row * width + column) * 3
                    pixels[offset:offset + 3] = bytes(shade)
    write_png(path, width, height, pixels)
    legend = [(unit, '#%02x%02x%02x' % shade, totals.get(unit, 0)) for unit, shade in CORE_UNITS]
    return legend + [('other logic', '#%02x%02x%02x' % OTHER_COLOUR, totals.get(None, 0))]


def figure(value, form):
    return 'not recorded' if value is None else form.format(value)


def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append('  '.join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return '\n'.join(lines)


def name_pattern(text):
    # only * and ? are wild, because cell and net names hold brackets
    return re.compile(''.join('.*' if char == '*' else '.' if char == '?' else re.escape(char) for char in text))


def load_bounds(path):
    name = os.path.relpath(path, REPOSITORY) if path.startswith(REPOSITORY + os.sep) else path
    with open(path, newline='') as handle:
        lines = list(csv.reader(handle))
    if not lines or lines[0] != BOUNDS_COLUMNS:
        raise ValueError(f'{name}: the first line is not {",".join(BOUNDS_COLUMNS)}')
    rows = []
    for number, fields in enumerate(lines[1:], 2):
        if len(fields) != len(BOUNDS_COLUMNS):
            raise ValueError(f'{name} line {number}: {len(fields)} fields, not {len(BOUNDS_COLUMNS)}')
        entry = dict(zip(BOUNDS_COLUMNS, (field.strip() for field in fields)))
        empty = [column for column in BOUNDS_COLUMNS if not entry[column]]
        if empty:
            raise ValueError(f'{name} line {number}: no {", ".join(empty)}')
        if not entry['bound_ps'].isdigit() or int(entry['bound_ps']) == 0:
            raise ValueError(f'{name} line {number}: bound {entry["bound_ps"]} is not a whole number of ps')

        # a row whose patterns name {side} stands for one row per link side
        sided = any('{side}' in entry[column] for column in PATTERN_COLUMNS)
        for side in SIDES if sided else (None,):
            patterns = {column: entry[column].replace('{side}', side or '') for column in PATTERN_COLUMNS}
            stray = [text for text in patterns.values() if '{' in text or '}' in text]
            if stray:
                raise ValueError(f'{name} line {number}: {stray[0]} holds a placeholder other than {{side}}')
            label = f'{entry["crossing"]} ({entry["part"]}{f", side {side.upper()}" if side else ""})'
            rows.append(dict(entry, side=side.upper() if side else '-', label=label, bound_ps=int(entry['bound_ps']),
                             patterns={column: name_pattern(text) for column, text in patterns.items()}))

    labels = [row['label'] for row in rows]
    twice = sorted({label for label in labels if labels.count(label) > 1})
    if twice:
        raise ValueError(f'{name}: {twice[0]} is given twice')
    if not rows:
        raise ValueError(f'{name} holds no row')
    return name, rows


def match_crossings(crossings, rows):
    results = [{'row': row, 'connections': []} for row in rows]
    unmatched = []
    ambiguous = []
    for crossing in crossings:
        names = {'launch': clock_name(crossing['launch_clock']), 'capture': clock_name(crossing['capture_clock']),
                 'source': crossing['from'], 'destination': crossing['to']}
        hits = [result for result in results
                if all(result['row']['patterns'][column].fullmatch(names[column]) for column in PATTERN_COLUMNS)]
        if not hits:
            unmatched.append(crossing)
        elif len(hits) > 1:
            ambiguous.append((crossing, [result['row']['label'] for result in hits]))
        else:
            hits[0]['connections'].append(crossing)
            crossing['row'] = hits[0]['row']
    for result in results:
        worst = max(result['connections'], key=lambda crossing: crossing['delay_ps'], default=None)
        result['worst'] = worst
        result['over'] = [crossing for crossing in result['connections']
                          if crossing['delay_ps'] > result['row']['bound_ps']]
    return results, unmatched, ambiguous


def crossing_problems(check):
    if check['error']:
        return [f'crossing bounds not checked: {check["error"]}']
    problems = []
    name = check['bounds']
    for result in check['results']:
        row = result['row']
        if not result['connections']:
            problems.append(f'{row["label"]} of {name} matches no crossing connection, so the file no longer '
                            f'describes the routed design')
        elif result['over']:
            worst = result['worst']
            problems.append(f'{row["label"]}: {len(result["over"])} of {len(result["connections"])} connections '
                            f'over the bound of {row["bound_ps"] / 1000:.3f} ns, the worst {worst["from"]} to '
                            f'{worst["to"]} at {worst["delay_ps"] / 1000:.3f} ns')
    for crossing in check['unmatched'][:LISTED]:
        problems.append(f'{crossing["from"]} to {crossing["to"]} ({clock_name(crossing["launch_clock"])} to '
                        f'{clock_name(crossing["capture_clock"])}, {crossing["delay_ps"] / 1000:.3f} ns) matches '
                        f'no row of {name}')
    if len(check['unmatched']) > LISTED:
        problems.append(f'{len(check["unmatched"]) - LISTED} more crossing connections match no row of {name}')
    for crossing, labels in check['ambiguous'][:LISTED]:
        problems.append(f'{crossing["from"]} to {crossing["to"]} matches {len(labels)} rows of {name}: '
                        f'{"; ".join(labels)}')
    if len(check['ambiguous']) > LISTED:
        problems.append(f'{len(check["ambiguous"]) - LISTED} more crossing connections match several rows of {name}')
    return problems


def check_crossings(crossings, bounds_path):
    check = {'bounds': bounds_path, 'error': None, 'results': [], 'unmatched': [], 'ambiguous': []}
    try:
        check['bounds'], rows = load_bounds(bounds_path)
    except (OSError, ValueError) as error:
        check['error'] = str(error)
        return check
    undated = [crossing for crossing in crossings if not isinstance(crossing.get('delay_ps'), (int, float))]
    if undated:
        check['error'] = (f'{len(undated)} crossing connections have no delay_ps, the first {undated[0].get("from")} '
                          f'to {undated[0].get("to")}')
        return check
    check['results'], check['unmatched'], check['ambiguous'] = match_crossings(crossings, rows)
    return check


def summarize(run_dir, status, bounds_path=BOUNDS):
    report = load_json(os.path.join(run_dir, 'report.json'))
    post = load_json(os.path.join(run_dir, 'post_route.json'))
    log = parse_log(os.path.join(run_dir, 'nextpnr.log'))
    problems = []
    if status != 0:
        problems.append(f'nextpnr exited with status {status}')
    if not log['present']:
        problems.append('no nextpnr log')
    if report is None:
        problems.append('no --report JSON')
    if post is None:
        problems.append('no post-route results (hold and crossings unchecked)')

    fmax = {}
    source = report['fmax'] if report else {}
    for name, entry in source.items():
        fmax[name] = {'achieved': entry['achieved'], 'constraint': entry['constraint']}
    if not fmax:
        for name, entry in log['fmax'].items():
            fmax[name] = {'achieved': entry['achieved'], 'constraint': entry['constraint']}
    if not fmax:
        problems.append('no clock figures in the report or the log')

    clocks = {}
    for name, entry in sorted(fmax.items()):
        achieved, constraint = entry['achieved'], entry['constraint']
        setup = 1000.0 / constraint - 1000.0 / achieved if achieved > 0 else float('-inf')
        hold = (post or {}).get('hold', {}).get(name)
        insertion = (post or {}).get('clock_insertion_ps', {}).get(name)
        clocks[name] = {'constraint_mhz': constraint, 'achieved_mhz': achieved, 'setup_slack_ns': setup,
                        'hold': hold, 'insertion_ps': insertion}
        if achieved < constraint:
            problems.append(f'{clock_name(name)} reaches {achieved:.2f} MHz of {constraint:.2f} MHz')
        if post is not None:
            if hold is None:
                problems.append(f'{clock_name(name)} has no hold path analysed')
            elif hold['violations']:
                problems.append(f'{clock_name(name)} has {hold["violations"]} hold violations, '
                                f'worst {hold["worst_ps"]} ps')

    check = None
    if post is not None:
        check = check_crossings(post['crossings'], bounds_path)
        problems += crossing_problems(check)
        glitchy = [crossing for crossing in post['crossings'] if crossing['kind'] == 'logic']
        for crossing in glitchy[:10]:
            problems.append(f'{crossing["to"]} takes gates of several flops across from '
                            f'{clock_name(crossing["launch_clock"])}')
        if len(glitchy) > 10:
            problems.append(f'{len(glitchy) - 10} more crossing connections through logic')

    utilization = {}
    if report:
        for label, key in UTILIZATION:
            entry = report['utilization'].get(key)
            if entry is None:
                problems.append(f'utilization has no {key}')
            else:
                utilization[label] = (entry['used'], entry['available'])

    # wall time of the whole nextpnr run as the flow's stage took it
    elapsed = None
    elapsed_path = os.path.join(run_dir, 'elapsed.txt')
    if os.path.isfile(elapsed_path):
        with open(elapsed_path) as handle:
            elapsed = float(handle.read().strip())
    route = dict(log['router1'], nextpnr_seconds=elapsed)

    return {
        'run_dir': run_dir, 'status': status, 'passed': not problems, 'problems': problems,
        'clocks': clocks, 'utilization': utilization, 'log': log, 'post': post, 'route': route,
        'crossing_check': check,
    }


def write_record(summary, seed, command):
    run_dir = summary['run_dir']
    post = summary['post']
    lines = []
    title = f'Place and route, seed {seed}'
    lines += [title, '=' * len(title), '']
    lines.append('The sections up to the account are generated by scripts/run_record.py from the nextpnr log, '
                 'its report and flow/post_route.py.')
    lines.append('')
    lines.append(f'The run {"passed" if summary["passed"] else "failed"}.')
    for problem in summary['problems']:
        lines.append(f'  {problem}.')
    lines.append('')

    lines += ['Run', '---', '']
    lines.append(table(['Item', 'Value'], [
        ['command', command or 'not given'],
        ['seed', seed],
        ['commit at the start', source_commit(run_dir)],
        ['commit at the end', commit()],
        ['yosys', tool_version(['yosys', '-V'])],
        ['nextpnr-ecp5', tool_version(['nextpnr-ecp5', '--version'])],
        ['ecppack', tool_version(['ecppack', '--version'])],
    ]))
    lines.append('')

    route = summary['route']
    lines += ['Route', '-----', '']
    lines.append(table(['Item', 'Value'], [
        ['nextpnr run (s)', figure(route['nextpnr_seconds'], '{:,.0f}')],
        ['router1 (s)', figure(route['seconds'], '{:,.0f}')],
        ['router1 iterations', figure(route['iterations'], '{:,}')],
        ['arcs to route', figure(route['arcs'], '{:,}')],
        ['arcs still queued at the last progress line', figure(route['remaining'], '{:,}')],
    ]))
    lines.append('')
    lines.append('The nextpnr run is the wall time of the whole command, placement included, as the flow\'s stage '
                 'took it. The router1 figures come from its progress lines in the log.')
    lines.append('')

    lines += ['Clocks', '------', '']
    rows = []
    for name, clock in summary['clocks'].items():
        hold = clock['hold']
        insertion = clock.get('insertion_ps')
        rows.append([
            clock_name(name), f'{clock["constraint_mhz"]:.2f}', f'{clock["achieved_mhz"]:.2f}',
            f'{clock["setup_slack_ns"]:.3f}',
            'not checked' if hold is None else f'{hold["worst_ps"] / 1000:.3f}',
            'not checked' if hold is None else f'{hold["violations"]} of {hold["paths"]}',
            '-' if insertion is None else f'{insertion[0] / 1000:.3f} to {insertion[1] / 1000:.3f}',
        ])
    lines.append(table(['Clock', 'Target (MHz)', 'Fmax (MHz)', 'Setup slack (ns)', 'Hold slack (ns)',
                        'Hold violations', 'Clock arrival (ns)'], rows) if rows else 'No clock figures were found.')
    lines.append('')
    lines.append('Setup slack is the period of the target less the period at the achieved Fmax, as '
                 'nextpnr-ecp5 reports setup only. Hold slack comes from the post-route check of '
                 'flow/post_route.py on the routed delays. Clock arrival is the smallest and largest '
                 'routed delay of the clock net to the pins the check uses, as nextpnr models it.')
    if post:
        parameters = post['parameters']
        lines.append(f'That check takes clock-to-q {parameters["clock_to_q_fast_ps"]} ps (fast), routing '
                     f'times {parameters["route_factor"]}, logic delay zero, the slow hold time and a margin of '
                     f'{parameters.get("hold_margin_ps", 0):g} ps, so its data path is pessimistic, and the clock skew '
                     f'is the modelled one. Paths from IOLOGIC and PLL cells are not part of it '
                     f'({sum(post["not_analysed_drivers"].values())} driver connections).')
    lines.append('')

    lines += ['Utilization', '-----------', '']
    rows = [[label, used, available, f'{100.0 * used / available:.1f}']
            for label, (used, available) in summary['utilization'].items()]
    lines.append(table(['Resource', 'Used', 'Available', 'Percent'], rows) if rows else 'No utilization report.')
    lines.append('')

    lines += ['Clock crossings', '---------------', '']
    check = summary['crossing_check']
    if post and check['error']:
        lines.append(f'Crossing bounds: FAIL, not checked ({check["error"]}).')
        lines.append('')
    elif post:
        over = sum(len(result['over']) for result in check['results'])
        stale = sum(1 for result in check['results'] if not result['connections'])
        counted = sum(len(result['connections']) for result in check['results'])
        failures = [f'{count:,} {text if count == 1 else plural}' for count, text, plural in (
            (over, 'connection over its bound', 'connections over their bound'),
            (len(check['unmatched']), 'connection matching no row', 'connections matching no row'),
            (len(check['ambiguous']), 'connection matching several rows', 'connections matching several rows'),
            (stale, 'row matching no connection', 'rows matching no connection')) if count]
        if failures:
            lines.append(f'Crossing bounds: FAIL, {", ".join(failures)} ({check["bounds"]}).')
        else:
            lines.append(f'Crossing bounds: PASS, {counted:,} connections in {len(check["results"])} rows of '
                         f'{check["bounds"]}, each within its bound.')
        lines.append('')
        rows = []
        for result in check['results']:
            row = result['row']
            worst = result['worst']
            rows.append([row['crossing'], row['part'], row['side'], len(result['connections']),
                         '-' if worst is None else f'{worst["delay_ps"] / 1000:.3f}', f'{row["bound_ps"] / 1000:.3f}',
                         '-' if worst is None else f'{(row["bound_ps"] - worst["delay_ps"]) / 1000:.3f}',
                         'FAIL' if result['over'] or worst is None else 'pass'])
        lines.append(table(['Crossing', 'Part', 'Side', 'Connections', 'Delay (ns)', 'Bound (ns)', 'Slack (ns)',
                            'Check'], rows))
        lines.append('')
        lines.append(f'Each row of {check["bounds"]} bounds the connections whose launch clock, capture clock, '
                     'source and destination match its patterns, and a row that names {side} stands for both '
                     'link sides. Delay is the largest over the row of the slow clock-to-q, the routed delay and '
                     'a slow LUT delay per level, and slack is the bound less that delay. The run fails on a '
                     'connection over its bound, on a connection that matches no row or several rows, and on a '
                     'row that matches no connection, since the file then no longer describes the design.')
        lines.append('')
        if check['unmatched']:
            rows = [[crossing['from'], crossing['to'], clock_name(crossing['launch_clock']),
                     clock_name(crossing['capture_clock']), f'{crossing["delay_ps"] / 1000:.3f}']
                    for crossing in check['unmatched'][:4 * LISTED]]
            lines.append('Connections that match no row:')
            lines.append('')
            lines.append(table(['From', 'To', 'Launch', 'Capture', 'Delay (ns)'], rows))
            lines.append('')
            if len(check['unmatched']) > 4 * LISTED:
                lines.append(f'{len(check["unmatched"]) - 4 * LISTED} more are in crossings.csv without a crossing.')
                lines.append('')

        groups = {}
        for crossing in post['crossings']:
            key = (clock_name(crossing['launch_clock']), clock_name(crossing['capture_clock']))
            group = groups.setdefault(key, {'direct': 0, 'buffered': 0, 'memory': 0, 'logic': 0, 'route': 0,
                                            'delay': 0})
            group[crossing['kind']] += 1
            group['route'] = max(group['route'], crossing['route_ps'])
            group['delay'] = max(group['delay'], crossing['delay_ps'])
        rows = [[start, end, group['direct'], group['buffered'], group['memory'], group['logic'],
                 f'{group["route"] / 1000:.3f}',
                 f'{group["delay"] / 1000:.3f}'] for (start, end), group in sorted(groups.items())]
        lines.append(table(['From', 'To', 'Direct', 'Buffered', 'Memory', 'Logic', 'Route max (ns)', 'Delay max (ns)'],
                           rows)
                     if rows else 'No connection crosses between clocks.')
        lines.append('')
        lines.append('Every crossing connection is listed in crossings.csv beside this record with the row that '
                     'bounds it. Direct is a flop '
                     'feeding a flop of the other clock (synchronizer first stages and Gray pointers), buffered '
                     'passes gates that only one flop feeds, memory is distributed RAM written on one clock and '
                     'read on the other, and logic combines several flops before the capture flop, which can '
                     'glitch, so the run fails on it.')
        with open(os.path.join(run_dir, 'crossings.csv'), 'w', newline='') as handle:
            writer = csv.writer(handle, lineterminator='\n')
            writer.writerow(['launch_clock', 'capture_clock', 'kind', 'levels', 'route_ps', 'delay_ps', 'from', 'to',
                             'net', 'crossing', 'bound_ps'])
            for crossing in post['crossings']:
                row = crossing.get('row')
                writer.writerow([crossing[key] for key in (
                    'launch_clock', 'capture_clock', 'kind', 'levels', 'route_ps', 'delay_ps', 'from', 'to', 'net')]
                    + ([row['label'], row['bound_ps']] if row else ['', '']))
    else:
        lines.append('Not checked, because the post-route results are missing.')
    lines.append('')
    if summary['log']['cross_domain']:
        rows = [[start, end, f'{delay:.2f}'] for start, end, delay in summary['log']['cross_domain']]
        lines.append('Longest cross-domain paths as nextpnr reports them:')
        lines.append('')
        lines.append(table(['From', 'To', 'Delay (ns)'], rows))
        lines.append('')

    lines += ['Placement', '---------', '']
    if post and post['placement']:
        legend = placement_picture(post['placement'], os.path.join(run_dir, 'placement.png'))
        lines.append('placement.png shows every tile in the colour of the top-level unit with most cells in it.')
        lines.append('')
        lines.append(table(['Unit', 'Colour', 'Cells'], [list(item) for item in legend]))
    else:
        lines.append('No placement picture, because the post-route results are missing.')
    lines.append('')
    routed = os.path.join(run_dir, 'ermine_top_routed.json')
    if os.path.isfile(routed):
        legend = core_picture(routed, os.path.join(run_dir, 'placement-core.png'))
        lines.append('placement-core.png shows every tile in the colour of the core unit with most cells in it, '
                     'and other logic grey.')
        lines.append('')
        lines.append(table(['Unit', 'Colour', 'Cells'], [list(item) for item in legend]))
    else:
        lines.append('No picture of the core units, because the routed netlist is missing.')
    lines.append('')

    if summary['log']['errors']:
        lines += ['Tool messages', '-------------', '', '::', '']
        lines += ['  ' + line for line in summary['log']['errors'][:40]]
        lines.append('')

    with open(os.path.join(run_dir, 'record.rst'), 'w') as handle:
        handle.write('\n'.join(lines))
    slim = {'generator': 'scripts/run_record.py'}
    slim.update({key: summary[key] for key in ('status', 'passed', 'problems', 'clocks', 'utilization', 'route')})
    with open(os.path.join(run_dir, 'summary.json'), 'w') as handle:
        json.dump(slim, handle, indent=1)


def compare(run_dirs, output, limit=None):
    summaries = []
    for run_dir in run_dirs:
        summary = load_json(os.path.join(run_dir, 'summary.json'))
        if summary is None:
            summary = {'passed': False, 'problems': ['no run record'], 'clocks': {}, 'utilization': {}}
        summaries.append((os.path.basename(run_dir.rstrip('/')), summary))
    clocks = sorted({name for _, summary in summaries for name in summary['clocks']})
    header = ['Run', 'Result'] + [f'{clock_name(name)} (MHz)' for name in clocks] + ['Worst hold (ns)']
    rows = []
    for name, summary in summaries:
        row = [name, 'pass' if summary['passed'] else 'FAIL']
        worst = None
        for clock in clocks:
            entry = summary['clocks'].get(clock)
            row.append('-' if entry is None else f'{entry["achieved_mhz"]:.1f} / {entry["constraint_mhz"]:.1f}')
            if entry and entry['hold']:
                worst = entry['hold']['worst_ps'] if worst is None else min(worst, entry['hold']['worst_ps'])
        row.append('not checked' if worst is None else f'{worst / 1000:.3f}')
        rows.append(row)

    # setup margin of each clock: the target's period less the period at the achieved frequency
    margin_header = ['Run'] + [f'{clock_name(name)} (ns)' for name in clocks] + ['Thinnest (ns)']
    margin_rows = []
    thin = []
    unmeasured = []
    for name, summary in summaries:
        row = [name]
        least = None
        for clock in clocks:
            entry = summary['clocks'].get(clock)
            if entry is None or not entry['achieved_mhz']:
                row.append('-')
                continue
            margin = 1000.0 / entry['constraint_mhz'] - 1000.0 / entry['achieved_mhz']
            row.append(f'{margin:.2f}')
            least = margin if least is None else min(least, margin)
            if margin < AIMED_MARGIN_NS:
                thin.append(f'{name} {clock_name(clock)} {margin:.2f} ns')
        row.append('-' if least is None else f'{least:.2f}')
        margin_rows.append(row)
        if least is None or '-' in row[1:-1]:
            unmeasured.append(name)

    # a seed without figures has no margin to report, so it is named rather than counted as meeting the aim
    if thin:
        margin_verdict = f'Under the aimed {AIMED_MARGIN_NS:.1f} ns: {", ".join(thin)}.'
    elif len(unmeasured) == len(summaries):
        margin_verdict = 'No seed has clock figures, so no margin is judged.'
    else:
        margin_verdict = f'Every measured clock has at least the aimed {AIMED_MARGIN_NS:.1f} ns.'
    if unmeasured and len(unmeasured) < len(summaries):
        margin_verdict += f' Without figures for every clock: {", ".join(unmeasured)}.'

    # route times; a release asks a third of the flow's limit to be left on every route
    route_header = ['Run', 'nextpnr (s)', 'router1 (s)', 'Iterations', 'Arcs']
    route_rows = []
    slow = []
    for name, summary in summaries:
        route = summary.get('route') or {}
        elapsed = route.get('nextpnr_seconds')
        route_rows.append([name, figure(elapsed, '{:,.0f}'), figure(route.get('seconds'), '{:,.0f}'),
                           figure(route.get('iterations'), '{:,}'), figure(route.get('arcs'), '{:,}')])
        if limit and (elapsed is None or elapsed > limit * 2 / 3):
            slow.append(f'{name} {figure(elapsed, "{:,.0f} s")}')
    if limit:
        route_verdict = (f'Over two thirds of the flow\'s limit of {limit:,.0f} s or not recorded: {", ".join(slow)}.'
                         if slow else f'Every route left a third or more of the flow\'s limit of {limit:,.0f} s.')
    else:
        route_verdict = 'No limit was given, so the route times are not judged.'

    committed_passed = summaries[0][1]['passed']
    others_passed = sum(1 for _, summary in summaries[1:] if summary['passed'])
    verdict = committed_passed and others_passed >= 1
    lines = ['Seeds', '=====', '',
             'Generated by scripts/run_record.py from the run records of each seed.', '',
             f'The committed seed is {summaries[0][0]}. The set '
             f'{"passes" if verdict else "fails"}: the committed seed '
             f'{"passes" if committed_passed else "fails"} and {others_passed} of {len(summaries) - 1} others pass.',
             '', table(header, rows), '',
             'Setup margin per clock, the period of the target less the period at the achieved frequency:', '',
             table(margin_header, margin_rows), '',
             margin_verdict, '',
             'Route time of each seed, the whole nextpnr run and router1 alone:', '',
             table(route_header, route_rows), '',
             route_verdict, '']
    for name, summary in summaries:
        for problem in summary['problems']:
            lines.append(f'* {name}: {problem}.')
    with open(output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 0 if verdict else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('run_dir', nargs='?')
    parser.add_argument('--seed')
    parser.add_argument('--status', type=int, default=0)
    parser.add_argument('--command')
    parser.add_argument('--compare', nargs='+')
    parser.add_argument('--output')
    parser.add_argument('--limit', type=float, help='time limit of each route in seconds, for the comparison')
    parser.add_argument('--bounds', default=BOUNDS, help='bound of each clock crossing (default %(default)s)')
    parser.add_argument('--source', help='write the commit of the tree to this file and stop')
    parser.add_argument('--core-picture', nargs=2, metavar=('DESIGN', 'PNG'),
                        help='draw the core units of a placed or routed netlist and stop')
    args = parser.parse_args()

    if args.core_picture:
        for unit, colour, cells in core_picture(*args.core_picture):
            print(f'{unit:28} {colour}  {cells:>7,}')
        return 0

    if args.source:
        os.makedirs(os.path.dirname(args.source) or '.', exist_ok=True)
        with open(args.source, 'w') as handle:
            handle.write(commit() + '\n')
        return 0

    if args.compare:
        if not args.output:
            sys.exit('run_record: --compare needs --output')
        return compare(args.compare, args.output, args.limit)

    if not args.run_dir:
        sys.exit('run_record: give a run folder')
    os.makedirs(args.run_dir, exist_ok=True)
    summary = summarize(args.run_dir, args.status, os.path.abspath(args.bounds))
    write_record(summary, args.seed, args.command)
    print(f'run record: {os.path.join(args.run_dir, "record.rst")}')
    for name, clock in summary['clocks'].items():
        hold = clock['hold']
        print(f'  {clock_name(name)}: {clock["achieved_mhz"]:.2f} MHz of {clock["constraint_mhz"]:.2f} MHz, '
              f'hold {"not checked" if hold is None else str(hold["worst_ps"]) + " ps"}')
    if summary['passed']:
        print('run record: PASS')
        return 0
    for problem in summary['problems']:
        print(f'run record: FAIL: {problem}')
    return 1


if __name__ == '__main__':
    sys.exit(main())
