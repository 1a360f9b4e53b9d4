#!/usr/bin/env python3
import argparse
import re
import sys

CAP_PCT = 25.0
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(", re.MULTILINE)
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def share(path):
    with open(path) as netlist:
        text = netlist.read()
    counts = {"R": 0, "L": 0, "SL": 0}
    for name, flavour in CELL.findall(text):
        if not name.startswith(PHYSICAL):
            counts[flavour] += 1
    total = sum(counts.values())
    if total == 0:
        raise ValueError(f"no standard cells found in {path}")
    return 100.0 * counts["SL"] / total, counts["SL"], total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", metavar="LEVEL=NETLIST")
    args = parser.parse_args()

    figures = []
    worst = 0.0
    try:
        for entry in args.netlists:
            level, path = entry.split("=", 1)
            pct, slvt, total = share(path)
            worst = max(worst, pct)
            figures.append(f"{level} {pct:.1f}% ({slvt} of {total})")
    except (OSError, ValueError) as error:
        print(f"FAIL SLVT share: {error}")
        return 1

    verdict = "PASS" if worst <= CAP_PCT else "FAIL"
    print(f"{verdict} SLVT share: {', '.join(figures)}, cap {CAP_PCT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
