#!/usr/bin/env python3
import argparse
import json
import sys

ROWS = [
    ('insert', 'insert, relocation and hazard tracker'),
    ('merge', 'precedence merge and result framer'),
    ('block', '  merge blocks of the lookup core'),
]


def load(path):
    try:
        with open(path) as handle:
            sizes = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f'unit_growth: FAIL, cannot read {path}: {error}')
    figures = {unit: entry['LUT4'] for unit, entry in sizes['units'].items()}
    figures['block'] = sizes['merge_parts']['block']['LUT4']
    figures['total'] = sizes['totals']['LUT4']
    return figures


def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    lines += ['  '.join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    return '\n'.join(lines + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('base', help='unit_sizes.py --json of the base commit')
    parser.add_argument('tree', help='unit_sizes.py --json of the tree')
    parser.add_argument('--base-name', default='base')
    parser.add_argument('--tree-name', default='tree')
    parser.add_argument('--limit', action='append', default=[], metavar='UNIT=LUT4',
                        help='a unit fails at or over this many LUT4')
    parser.add_argument('--output')
    args = parser.parse_args()

    limits = {}
    for item in args.limit:
        unit, _, value = item.partition('=')
        if unit not in dict(ROWS) or not value.isdigit():
            sys.exit(f'unit_growth: bad limit {item}')
        limits[unit] = int(value)
    if not limits:
        sys.exit('unit_growth: no limit given')

    base = load(args.base)
    tree = load(args.tree)
    rows = []
    failed = []
    for unit, title in ROWS + [('total', 'whole image')]:
        old, new = base[unit], tree[unit]
        growth = f'{100 * (new - old) / old:+.1f} %' if old else '-'
        limit = limits.get(unit)
        verdict = '-'
        if limit is not None:
            verdict = 'pass' if new < limit else 'FAIL'
            if new >= limit:
                failed.append(f'{title.strip()} has {new:,} LUT4, at or over its limit of {limit:,}')
        rows.append([title, f'{old:,}', f'{new:,}', f'{new - old:+,}', growth,
                     '-' if limit is None else f'{limit:,}', verdict])

    lines = [table(['Unit (LUT4)', args.base_name, args.tree_name, 'Change', 'Growth', 'Limit', 'Result'], rows), '']
    lines += [f'unit_growth: FAIL, {problem}' for problem in failed]
    lines.append(f'unit_growth: {"FAIL" if failed else "PASS"}')
    text = '\n'.join(lines) + '\n'
    sys.stdout.write(text)
    if args.output:
        with open(args.output, 'w') as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
