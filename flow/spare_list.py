#!/usr/bin/env python3
import argparse
import re
import sys

COMPONENT = re.compile(r'-\s+(spare_\w+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', re.S)
ISLAND = re.compile(r'spare_(c\d+r\d+)_')


def spares(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M)
    components = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S)
    if not (units and components):
        raise ValueError(f'{path}: no UNITS or COMPONENTS section')
    scale = int(units.group(1))
    rows = []
    for entry in components.group(1).split(';'):
        match = COMPONENT.match(entry.strip())
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        island = ISLAND.match(name)
        rows.append((island.group(1) if island else '-', name, master, int(x) / scale, int(y) / scale, orient))
    return sorted(rows)


def main():
    parser = argparse.ArgumentParser(description='spare cells of a layout, from its DEF')
    parser.add_argument('def_file')
    arguments = parser.parse_args()
    try:
        rows = spares(arguments.def_file)
    except (OSError, ValueError) as error:
        sys.exit(f'spare_list: {error}')
    print('name master x_um y_um orientation island')
    for island, name, master, x, y, orient in rows:
        print(f'{name} {master} {x:.3f} {y:.3f} {orient} {island}')


if __name__ == '__main__':
    main()
