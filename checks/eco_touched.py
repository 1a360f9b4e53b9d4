#!/usr/bin/env python3
import argparse
import re
import sys


def sections(path):
    with open(path) as handle:
        text = handle.read()
    die = re.search(r'^DIEAREA .*?;', text, re.M)
    pins = re.search(r'^PINS \d+ ;(.*?)^END PINS', text, re.M | re.S)
    components = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S)
    if not (die and pins and components):
        raise ValueError(f'{path}: no DIEAREA, PINS or COMPONENTS section')
    cells = {}
    for entry in components.group(1).split(';'):
        match = re.match(r'\s*-\s+(\S+)\s+(\S+)(.*)', entry, re.S)
        if match:
            name, master, rest = match.groups()
            place = re.search(r'\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', rest)
            cells[name] = (master, place.groups()[1:] if place else None)
    return die.group(0), pins.group(1), cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--limit', type=float, default=5.0, help='share of standard cells, in per cent')
    parser.add_argument('pairs', nargs='+', help='LEVEL=BASE_DEF,REVISION_DEF')
    arguments = parser.parse_args()

    failed = False
    lines = []
    for pair in arguments.pairs:
        level, files = pair.split('=', 1)
        base_path, revision_path = files.split(',')
        try:
            base_die, base_pins, base = sections(base_path)
            revision_die, revision_pins, revision = sections(revision_path)
        except (OSError, ValueError) as error:
            print(f'FAIL ECO cells touched: {error}')
            return 1

        # fill, decap and taps are no standard cells of the logic
        def logic(cells):
            return {name for name, (master, _) in cells.items()
                    if not re.match(r'(FILLER|DECAP|TAPCELL)', master) and master.endswith(('_R', '_L', '_SL'))}

        base_logic = logic(base)
        revision_logic = logic(revision)
        added = revision_logic - base_logic
        removed = base_logic - revision_logic
        kept = base_logic & revision_logic
        resized = {name for name in kept if base[name][0] != revision[name][0]}
        moved = {name for name in kept - resized if base[name][1] != revision[name][1]}
        touched = len(added) + len(removed) + len(resized) + len(moved)
        share = 100.0 * touched / max(len(base_logic), 1)
        outline = base_die == revision_die and base_pins == revision_pins
        blocks = {name: cell for name, cell in base.items() if name not in base_logic
                  and not re.match(r'(FILLER|DECAP|TAPCELL)', cell[0])}
        blocks_kept = all(revision.get(name) == cell for name, cell in blocks.items())
        ok = share <= arguments.limit and outline and blocks_kept
        failed |= not ok
        lines.append(f'{level} {touched} of {len(base_logic)} cells ({share:.2f}%: {len(added)} added, '
                     f'{len(removed)} removed, {len(resized)} resized, {len(moved)} moved)'
                     f'{"" if outline else ", outline or pins changed"}'
                     f'{"" if blocks_kept else ", macros or blocks changed"}')
    verdict = 'FAIL' if failed else 'PASS'
    print(f'{verdict} ECO cells touched: {"; ".join(lines)}, limit {arguments.limit:g}%')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
