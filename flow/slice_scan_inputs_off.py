#!/usr/bin/env python3
# Drops the scan_in connections of every frt_slice instance in a netlist, for
# the top's equivalence with the slices as boxes. The chain stitching rewires
# them, and with scan_en at 0 they carry no function, as the slice's own
# proof shows.
import re
import sys

text = sys.stdin.read()
pattern = re.compile(r'(\bfrt_slice\s+\S+\s*\()(.*?)(\)\s*;)', re.S)


def drop(match):
    body = re.sub(r'\.scan_in\s*\((?:[^()]|\([^()]*\))*\)\s*,?\s*', '', match.group(2))
    body = re.sub(r',\s*$', '', body.rstrip())
    return match.group(1) + body + match.group(3)


text, count = pattern.subn(drop, text)
if count == 0:
    sys.exit('no frt_slice instance found')
sys.stdout.write(text)
sys.stderr.write(f'slice_scan_inputs_off: {count} instances\n')
