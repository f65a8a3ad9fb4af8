#!/usr/bin/env python3
"""Rewrite the USERCODE register's constant LUTs in a routed configuration, and check packed images."""

import argparse
import json
import os
import re
import sys

BITS = 32
ATTRIBUTE = 'ermine_usercode_bit'
BEL = re.compile(r'^X(\d+)/Y(\d+)/(SLICE[A-D])\.(K[01])$')


class UsercodeError(Exception):
    pass


def attribute_number(value):
    if isinstance(value, int):
        return value
    if isinstance(value, str) and value and set(value) <= {'0', '1'}:
        return int(value, 2)
    raise UsercodeError(f'attribute {ATTRIBUTE} has the unreadable value {value!r}')


def read_placement(path):
    with open(path) as handle:
        design = json.load(handle)
    found = {}
    loads = set()
    for module in design.get('modules', {}).values():
        for name, cell in module.get('cells', {}).items():
            for port, nets in cell.get('connections', {}).items():
                if cell.get('port_directions', {}).get(port) != 'output':
                    loads.update(net for net in nets if isinstance(net, int))
            if ATTRIBUTE not in cell.get('attributes', {}):
                continue
            bit = attribute_number(cell['attributes'][ATTRIBUTE])
            found.setdefault(bit, []).append((name, cell))

    errors = []
    places = {}
    for bit in sorted(set(found) - set(range(BITS))):
        errors.append(f'cell {found[bit][0][0]} claims bit {bit}, outside 0 to {BITS - 1}')
    for bit in range(BITS):
        cells = found.get(bit, [])
        if not cells:
            errors.append(f'bit {bit}: no cell carries {ATTRIBUTE}')
            continue
        if len(cells) > 1:
            errors.append(f'bit {bit}: {len(cells)} cells carry it ({", ".join(name for name, _ in cells)})')
            continue
        name, cell = cells[0]
        bel = cell['attributes'].get('NEXTPNR_BEL')
        match = BEL.match(bel or '')
        if cell.get('type') != 'TRELLIS_COMB' or not match:
            errors.append(f'bit {bit}: cell {name} is a {cell.get("type")} at {bel}, not a placed LUT')
            continue
        # a LUT with no load has been cut off from the read path, so rewriting it would change nothing
        outputs = cell.get('connections', {}).get('F', [])
        if not any(net in loads for net in outputs):
            errors.append(f'bit {bit}: cell {name} drives nothing')
            continue
        column, row, slice_name, lut = match.groups()
        places[bit] = (name, int(row), int(column), f'{slice_name}.{lut}.INIT')
    seen = {}
    for bit, (name, row, column, word) in places.items():
        other = seen.setdefault((row, column, word), bit)
        if other != bit:
            errors.append(f'bits {other} and {bit} are placed on the same LUT R{row}C{column} {word}')
    if errors:
        raise UsercodeError('\n'.join(errors))
    return places


def read_config(path):
    with open(path) as handle:
        lines = handle.read().split('\n')
    words = {}
    tile = None
    for number, line in enumerate(lines):
        if line.startswith('.tile '):
            tile = line.split()[1]
        elif line.startswith('.'):
            tile = None
        elif line.startswith('word: ') and tile is not None:
            fields = line.split()
            if len(fields) != 3:
                raise UsercodeError(f'{path}:{number + 1}: unreadable word line {line!r}')
            words.setdefault((tile, fields[1]), []).append(number)
    return lines, words


def word_lines(words, row, column, word):
    prefix = f'R{row}C{column}:'
    return [(tile, number) for (tile, name), numbers in words.items()
            if tile.startswith(prefix) and name == word for number in numbers]


def word_value(bit, usercode):
    return ('1' if usercode >> bit & 1 else '0') * 16


def patch(args):
    places = read_placement(args.placement)
    lines, words = read_config(args.config)
    errors = []
    changed = 0
    for bit, (name, row, column, word) in sorted(places.items()):
        found = word_lines(words, row, column, word)
        if len(found) != 1:
            errors.append(f'bit {bit}: cell {name} at R{row}C{column} {word} has {len(found)} words in {args.config}')
            continue
        tile, number = found[0]
        value = lines[number].split()[2]
        if value != word_value(bit, args.expect):
            errors.append(f'bit {bit}: {tile} {word} is {value}, not the {word_value(bit, args.expect)} '
                          f'of usercode {args.expect:#010x}')
            continue
        lines[number] = f'word: {word} {word_value(bit, args.usercode)}'
        changed += value != word_value(bit, args.usercode)
    if errors:
        raise UsercodeError('\n'.join(errors))

    with open(args.output, 'w') as handle:
        handle.write('\n'.join(lines))
    print(f'usercode patch: {BITS} LUTs found, {changed} rewritten from {args.expect:#010x} '
          f'to {args.usercode:#010x}, {args.output} written')


def read_defaults(database, tile_type):
    path = os.path.join(database, 'ECP5', 'tiledata', tile_type, 'bits.db')
    defaults = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == '.config':
                defaults[fields[1]] = fields[2]
    return defaults


def section_lines(lines):
    content = set()
    section = ''
    position = 0
    for line in lines:
        if line.startswith('.'):
            section = line
            position = 0
            content.add((section, -1, line))
        elif line.strip():
            content.add((section, -1 if section.startswith('.tile ') else position, line))
            position += 1
    return content


def check(args):
    places = read_placement(args.placement)
    _, routed_words = read_config(args.routed)
    images = []
    for path, usercode in ((args.primary, args.primary_usercode), (args.fallback, args.fallback_usercode)):
        lines, words = read_config(path)
        images.append((path, usercode, lines, words))

    errors = []
    expected_lines = set()
    defaults = {}
    for bit, (name, row, column, word) in sorted(places.items()):
        found = word_lines(routed_words, row, column, word)
        if len(found) != 1:
            errors.append(f'bit {bit}: cell {name} at R{row}C{column} {word} has {len(found)} words in {args.routed}')
            continue
        tile = found[0][0]
        tile_type = tile.split(':')[1]
        if tile_type not in defaults:
            defaults[tile_type] = read_defaults(args.database, tile_type)
        if word not in defaults[tile_type]:
            errors.append(f'bit {bit}: the database has no {word} in {tile_type} tiles')
            continue
        # the unpacker leaves out a word that holds its default value
        for path, usercode, lines, words in images:
            numbers = words.get((tile, word), [])
            if len(numbers) > 1:
                errors.append(f'bit {bit}: {path} has {word} {len(numbers)} times in {tile}')
                continue
            value = lines[numbers[0]].split()[2] if numbers else defaults[tile_type][word]
            if value != word_value(bit, usercode):
                errors.append(f'bit {bit}: {path} holds {value} in {tile} {word}, not the '
                              f'{word_value(bit, usercode)} of usercode {usercode:#010x}')
            if numbers:
                expected_lines.add((tile, lines[numbers[0]]))

    # a tile's lines are compared as a set, and the lines of the other sections in their order
    contents = [section_lines(lines) for _, _, lines, _ in images]
    for section, position, line in sorted(contents[0] ^ contents[1]):
        if (section.split()[1] if section.startswith('.tile ') else None, line) not in expected_lines:
            errors.append(f'the images also differ in {section}: {line}')
    if errors:
        raise UsercodeError('\n'.join(errors))
    print(f'usercode check: {BITS} LUT words match {args.primary_usercode:#010x} in {args.primary} and '
          f'{args.fallback_usercode:#010x} in {args.fallback}, {len(contents[0] ^ contents[1])} lines differ, '
          f'all of them usercode words')


def main():
    number = lambda text: int(text, 0)
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)

    patcher = commands.add_parser('patch', help='write a configuration with the usercode LUTs rewritten')
    patcher.add_argument('config', help='routed textual configuration')
    patcher.add_argument('--placement', required=True, help='routed design written by nextpnr --write')
    patcher.add_argument('--expect', type=number, required=True, help='usercode that the LUTs hold now')
    patcher.add_argument('--usercode', type=number, required=True, help='usercode to write')
    patcher.add_argument('--output', required=True)

    checker = commands.add_parser('check', help='compare the usercode LUTs of two unpacked images')
    checker.add_argument('--placement', required=True)
    checker.add_argument('--routed', required=True, help='routed textual configuration, for the tile names')
    checker.add_argument('--database', required=True, help='Trellis database folder')
    checker.add_argument('--primary', required=True, help='unpacked primary configuration')
    checker.add_argument('--primary-usercode', type=number, required=True)
    checker.add_argument('--fallback', required=True, help='unpacked fallback configuration')
    checker.add_argument('--fallback-usercode', type=number, required=True)

    args = parser.parse_args()
    try:
        patch(args) if args.command == 'patch' else check(args)
    except (UsercodeError, OSError, ValueError) as error:
        print(f'usercode {args.command}: FAILED', file=sys.stderr)
        print(error, file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
