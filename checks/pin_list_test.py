#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

PLACE = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def pin_block(text, name):
    match = re.search(rf"^    - {re.escape(name)} \+.*?;$", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise ValueError(f"no pin {name} in the layout")
    return match


def place_of(text, name):
    block = pin_block(text, name)
    place = PLACE.search(block.group(0))
    return int(place.group(2)), int(place.group(3))


def move(text, name, x, y):
    block = pin_block(text, name)
    moved = PLACE.sub(lambda place: f"+ {place.group(1)} ( {x} {y} )", block.group(0), count=1)
    return text[:block.start()] + moved + text[block.end():]


def track_step(text, layer):
    match = re.search(rf"^TRACKS X -?\d+ DO \d+ STEP (\d+) LAYER {layer} ;", text, re.MULTILINE)
    if not match:
        raise ValueError(f"no {layer} tracks in the layout")
    return int(match.group(1))


def north_pins(listing):
    names = []
    with open(listing) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "north" and fields[2] not in names:
                names.append(fields[2])
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--work", default="build/checks/pins")
    parser.add_argument("listing", metavar="LIST")
    parser.add_argument("def_file", metavar="DEF")
    args = parser.parse_args()

    try:
        with open(args.def_file) as handle:
            text = handle.read()
        first, second = north_pins(args.listing)[:2]
        x, y = place_of(text, first)
        step = track_step(text, "M5")
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", text, re.MULTILINE)
        site = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) ", text, re.MULTILINE)
        if not die or not site:
            raise ValueError("no DIEAREA rectangle or ROW step in the layout")
    except (OSError, ValueError) as error:
        print(f"FAIL pin list check test: {error}")
        return 1

    # each bad copy must fail, the layout as it stands must pass
    wider = int(die.group(3)) + int(site.group(1))
    cases = {
        "moved": move(text, first, x + step, y),
        "die": text[:die.start(3)] + str(wider) + text[die.end(3):],
        "order": move(move(text, first, *place_of(text, second)), second, x, y),
    }
    os.makedirs(args.work, exist_ok=True)
    lefs = [option for lef in args.lef for option in ("--lef", lef)]
    command = [sys.executable, os.path.join(os.path.dirname(__file__), "pin_list.py"), *lefs, "check"]
    wrong = []
    for case, copy in cases.items():
        path = os.path.join(args.work, f"{case}.def")
        with open(path, "w") as handle:
            handle.write(copy)
        run = subprocess.run(command + [f"{args.listing}={path}"], capture_output=True, text=True)
        print(f"{case}: {first} by {step} dbu" if case == "moved" else f"{case}:")
        print(run.stdout.rstrip())
        lines = run.stdout.strip().splitlines()
        if run.returncode == 0 or not lines or not lines[-1].startswith("FAIL pins:"):
            wrong.append(f"{case} passed")
        os.remove(path)
    run = subprocess.run(command + [f"{args.listing}={args.def_file}"], capture_output=True, text=True)
    print("as laid out:")
    print(run.stdout.rstrip())
    if run.returncode != 0:
        wrong.append("the layout itself failed")

    if wrong:
        print(f"FAIL pin list check test: {', '.join(wrong)}")
        return 1
    print(f"PASS pin list check test: {len(cases)} bad copies of {args.def_file} failed, the layout itself passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
