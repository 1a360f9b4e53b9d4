#!/usr/bin/env python3
import argparse
import re
import shlex
import sys
from decimal import Decimal

EDGES = ("south", "east", "north", "west", "inside")
COLUMNS = "edge order name direction use status x y orient layer x1 y1 x2 y2"
TOKEN = re.compile(r"[()]|[^\s()]+")
SITE = re.compile(r"^\s*SITE\s+(\S+)\s*$")
SIZE = re.compile(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;")

# (x, y) of a shape point under each DEF orientation
ORIENTS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

# pin keywords that say nothing about the outline
IGNORED = ("ANTENNA", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "SPECIAL")


class PinError(Exception):
    pass


def read_sites(lefs):
    sites = {}
    for path in lefs:
        name = None
        with open(path) as lef:
            for line in lef:
                match = SITE.match(line)
                if match:
                    name = match.group(1)
                    continue
                match = SIZE.match(line)
                if match and name is not None:
                    sites[name] = (Decimal(match.group(1)), Decimal(match.group(2)))
                    name = None
    return sites


def statements(path, keywords):
    """Yields (line, tokens) of the header statements named and of each pin."""
    pending = None
    start = 0
    in_pins = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if pending is None:
                first = stripped.split(" ", 1)[0]
                if in_pins and first == "END":
                    return
                if first == "PINS":
                    in_pins = True
                    continue
                if not (in_pins and first == "-") and first not in keywords:
                    continue
                pending = []
                start = number
            pending.extend(TOKEN.findall(stripped))
            if pending and pending[-1] == ";":
                yield start, pending[:-1]
                pending = None
            elif pending and pending[-1].endswith(";"):
                pending[-1] = pending[-1][:-1]
                yield start, pending
                pending = None
    if pending is not None:
        raise PinError(f"{path}:{start}: statement not closed")
    if not in_pins:
        raise PinError(f"{path}: no PINS section")


def points(tokens, where):
    found = []
    index = 0
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise PinError(f"{where}: bad point")
        found.append((int(tokens[index + 1]), int(tokens[index + 2])))
        index += 4
    return found, tokens[index:]


def split_groups(tokens):
    groups = []
    for token in tokens:
        if token == "+":
            groups.append([])
        elif groups:
            groups[-1].append(token)
        else:
            raise PinError("pin statement does not start with a name")
    return groups


def parse_pin(tokens, where):
    if len(tokens) < 2 or tokens[0] != "-":
        raise PinError(f"{where}: not a pin")
    name = tokens[1]
    pin = {"name": name, "direction": "-", "use": "SIGNAL", "ports": []}
    port = None
    for group in split_groups(tokens[2:]):
        if not group:
            raise PinError(f"{where}: empty field in pin {name}")
        keyword, rest = group[0], group[1:]
        if keyword == "NET":
            pin["net"] = rest[0]
        elif keyword == "DIRECTION":
            pin["direction"] = rest[0]
        elif keyword == "USE":
            pin["use"] = rest[0]
        elif keyword.startswith(IGNORED):
            continue
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            label = rest[0]
            rest = rest[1:]
            while rest and rest[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                rest = rest[2:]
            found, left = points(rest, where)
            if left or not found:
                raise PinError(f"{where}: unreadable {keyword} of pin {name}")
            if keyword == "LAYER":
                if len(found) != 2:
                    raise PinError(f"{where}: a rectangle of pin {name} has {len(found)} points")
                (x1, y1), (x2, y2) = found
                found = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
            port["shapes"].append((keyword, label, tuple(found)))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            found, left = points(rest, where)
            if len(found) != 1 or len(left) != 1 or left[0] not in ORIENTS:
                raise PinError(f"{where}: unreadable place of pin {name}")
            port["place"] = (keyword, found[0][0], found[0][1], left[0])
        else:
            raise PinError(f"{where}: unknown field {keyword} in pin {name}")
    for port in pin["ports"]:
        if port["place"] is None:
            raise PinError(f"{where}: pin {name} has a port without a place")
        port["shapes"].sort()
    return pin


def absolute_box(pin):
    xs = []
    ys = []
    for port in pin["ports"]:
        _, px, py, orient = port["place"]
        turn = ORIENTS[orient]
        for _, _, found in port["shapes"]:
            for x, y in found:
                dx, dy = turn(x, y)
                xs.append(px + dx)
                ys.append(py + dy)
    if not xs:
        return None
    return min(xs), min(ys), max(xs), max(ys)


def read_layout(path, lefs):
    sites = read_sites(lefs)
    layout = {"design": None, "units": None, "die": None, "rows": [], "pins": []}
    for number, tokens in statements(path, ("DESIGN", "UNITS", "DIEAREA", "ROW")):
        where = f"{path}:{number}"
        keyword = tokens[0]
        if keyword == "DESIGN":
            layout["design"] = layout["design"] or tokens[1]
        elif keyword == "UNITS":
            layout["units"] = int(tokens[3])
        elif keyword == "DIEAREA":
            found, left = points(tokens[1:], where)
            if left or len(found) < 2:
                raise PinError(f"{where}: unreadable DIEAREA")
            layout["die"] = found
        elif keyword == "ROW":
            if len(tokens) < 11 or tokens[6] != "DO" or tokens[8] != "BY":
                raise PinError(f"{where}: unreadable ROW")
            site = tokens[2]
            if site not in sites:
                raise PinError(f"{where}: site {site} is in none of the LEF files")
            layout["rows"].append((site, int(tokens[3]), int(tokens[4]), int(tokens[7]), int(tokens[9]), tokens))
        else:
            layout["pins"].append(parse_pin(tokens, where))
    for key in ("design", "units", "die"):
        if layout[key] is None:
            raise PinError(f"{path}: no {key.upper()}")
    if not layout["rows"]:
        raise PinError(f"{path}: no rows")
    layout["core"] = row_extent(layout, sites)
    return layout


def row_extent(layout, sites):
    units = layout["units"]
    boxes = []
    for site, x, y, across, up, tokens in layout["rows"]:
        width, height = (int(size * units) for size in sites[site])
        step_x, step_y = width, height
        if "STEP" in tokens:
            at = tokens.index("STEP")
            step_x, step_y = int(tokens[at + 1]), int(tokens[at + 2])
        boxes.append((x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height))
    return [(min(box[0] for box in boxes), min(box[1] for box in boxes)),
            (max(box[2] for box in boxes), max(box[3] for box in boxes))]


def edge_of(box, die):
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    touched = []
    if box[1] <= min(ys):
        touched.append("south")
    if box[2] >= max(xs):
        touched.append("east")
    if box[3] >= max(ys):
        touched.append("north")
    if box[0] <= min(xs):
        touched.append("west")
    if len(touched) == 1:
        return touched[0]
    # a pin on a corner or across the die is listed with the inner ones
    return "inside"


def ordered(layout):
    """The pins with their edge and 1-based order along it."""
    by_edge = {edge: [] for edge in EDGES}
    for pin in layout["pins"]:
        box = absolute_box(pin)
        edge = edge_of(box, layout["die"]) if box else "inside"
        x = (box[0] + box[2]) / 2 if box else 0
        y = (box[1] + box[3]) / 2 if box else 0
        key = {"south": (x, y), "north": (x, y), "east": (y, x), "west": (y, x)}.get(edge, ())
        by_edge[edge].append((key, pin["name"], pin))
    rows = []
    for edge in EDGES:
        for order, (_, _, pin) in enumerate(sorted(by_edge[edge], key=lambda item: item[:2]), 1):
            rows.append((edge, order, pin))
    return rows


def um(value, units):
    digits = len(str(units)) - 1 if str(units).strip("0") == "1" else 4
    return f"{Decimal(value) / units:.{digits}f}"


def pin_lines(layout):
    units = layout["units"]
    lines = []
    for edge, order, pin in ordered(layout):
        for port in pin["ports"]:
            status, x, y, orient = port["place"]
            head = [edge, str(order), pin["name"], pin["direction"], pin["use"], status, um(x, units), um(y, units), orient]
            if not port["shapes"]:
                lines.append(" ".join(head + ["-"]))
            for kind, label, found in port["shapes"]:
                coordinates = [um(value, units) for point in found for value in point]
                if kind == "LAYER":
                    lines.append(" ".join(head + [label] + coordinates))
                else:
                    lines.append(" ".join(head + [f"{kind.lower()}:{label}"] + coordinates))
    return lines


def outline_lines(layout):
    units = layout["units"]
    die = " ".join(um(value, units) for point in layout["die"] for value in point)
    core = " ".join(um(value, units) for point in layout["core"] for value in point)
    return [f"design {layout['design']}", f"units {units}", f"die {die}", f"core {core}",
            f"pins {len(layout['pins'])}"]


def write_list(args):
    layout = read_layout(args.def_file, args.lef)
    command = shlex.join(["python3", sys.argv[0], *sys.argv[1:]])
    with open(args.list_file, "w") as listing:
        listing.write(f"# Generated from {args.def_file} by: {command}\n")
        listing.write(f"# {COLUMNS} (um, shapes relative to x y; order runs west to east and south to north)\n")
        for line in outline_lines(layout) + pin_lines(layout):
            listing.write(line + "\n")
    print(f"{args.list_file}: {layout['design']}, {len(layout['pins'])} pins")
    return 0


def read_list(path):
    header = {}
    pins = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] in ("design", "units", "die", "core", "pins"):
                header[fields[0]] = " ".join(fields[1:])
                continue
            if fields[0] not in EDGES or len(fields) < 10 or not fields[1].isdigit():
                raise PinError(f"{path}:{number}: unreadable line")
            pin = pins.setdefault(fields[2], {"edge": fields[0], "order": int(fields[1]), "direction": fields[3],
                                              "use": fields[4], "shapes": []})
            pin["shapes"].append(tuple(fields[6:]))
    for key in ("design", "units", "die", "core", "pins"):
        if key not in header:
            raise PinError(f"{path}: no {key} line")
    if int(header["pins"]) != len(pins):
        raise PinError(f"{path}: {len(pins)} pins listed, the header says {header['pins']}")
    return header, pins


def list_of(layout):
    header = dict(line.split(" ", 1) for line in outline_lines(layout))
    pins = {}
    for line in pin_lines(layout):
        fields = line.split()
        pin = pins.setdefault(fields[2], {"edge": fields[0], "order": int(fields[1]), "direction": fields[3],
                                          "use": fields[4], "shapes": []})
        pin["shapes"].append(tuple(fields[6:]))
    return header, pins


def compare_pin(name, expected, found):
    differences = []
    for key in ("direction", "use"):
        if expected[key] != found[key]:
            differences.append(f"pin {name}: {key} {expected[key]} in the list, {found[key]} in the layout")
    # x y orient, then the layer and its coordinates
    places = [sorted(set(shape[:3] for shape in pin["shapes"])) for pin in (expected, found)]
    layers = [sorted(shape[3] for shape in pin["shapes"]) for pin in (expected, found)]
    shapes = [sorted(shape[2:] for shape in pin["shapes"]) for pin in (expected, found)]
    if layers[0] != layers[1]:
        differences.append(f"pin {name}: layer {' '.join(sorted(set(layers[0])))} in the list, "
                           f"{' '.join(sorted(set(layers[1])))} in the layout")
    elif shapes[0] != shapes[1]:
        differences.append(f"pin {name}: shape {' '.join(shapes[0][0])} in the list, {' '.join(shapes[1][0])} in the layout"
                           if len(shapes[0]) == 1 and len(shapes[1]) == 1
                           else f"pin {name}: {len(shapes[0])} shapes in the list, {len(shapes[1])} in the layout, not the same")
    if places[0] != places[1]:
        where = [" ".join(" ".join(place) for place in side) for side in places]
        differences.append(f"pin {name}: moved from {expected['edge']} {where[0]} to {found['edge']} {where[1]}")
    elif expected["edge"] != found["edge"]:
        differences.append(f"pin {name}: edge {expected['edge']} in the list, {found['edge']} in the layout")
    return differences


def compare(expected_list, layout_list):
    (expected_header, expected), (found_header, found) = expected_list, layout_list
    differences = []
    for key in ("design", "units", "die", "core"):
        if expected_header[key] != found_header[key]:
            differences.append(f"{key}: {expected_header[key]} in the list, {found_header[key]} in the layout")
    for name in sorted(set(expected) - set(found)):
        differences.append(f"pin {name}: missing ({expected[name]['edge']} {expected[name]['order']})")
    for name in sorted(set(found) - set(expected)):
        differences.append(f"pin {name}: added ({found[name]['edge']} {found[name]['order']})")
    for name in sorted(set(expected) & set(found)):
        differences.extend(compare_pin(name, expected[name], found[name]))

    # order along each edge, of the pins that both hold on that edge
    for edge in EDGES:
        common = [name for name in set(expected) & set(found)
                  if expected[name]["edge"] == edge and found[name]["edge"] == edge]
        before = sorted(common, key=lambda name: expected[name]["order"])
        after = sorted(common, key=lambda name: found[name]["order"])
        if before != after:
            at = next(index for index, (one, two) in enumerate(zip(before, after)) if one != two)
            differences.append(f"{edge} edge: order changed at place {at + 1} of the {len(common)} pins on it in both, "
                               f"{before[at]} in the list, {after[at]} in the layout")
    return differences


def check_lists(args):
    failed = False
    summary = []
    for entry in args.pairs:
        if "=" not in entry:
            print(f"FAIL pins: {entry} is not LIST=DEF")
            return 1
        list_path, def_path = entry.split("=", 1)
        try:
            expected = read_list(list_path)
            layout = read_layout(def_path, args.lef)
        except (OSError, ValueError, IndexError, PinError) as error:
            print(f"FAIL pins: {error}")
            return 1
        differences = compare(expected, list_of(layout))
        for line in differences:
            print(f"{layout['design']}: {line}")
        if differences:
            failed = True
            count = f"{len(differences)} difference{'s' if len(differences) > 1 else ''}"
            summary.append(f"{layout['design']} {count} from {list_path}")
        else:
            summary.append(f"{layout['design']} {len(layout['pins'])} pins and outline as {list_path}")
    print(f"{'FAIL' if failed else 'PASS'} pins: {', '.join(summary)}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", default=[], help="a LEF file with the rows' sites")
    modes = parser.add_subparsers(dest="mode", required=True)
    writer = modes.add_parser("write")
    writer.add_argument("def_file", metavar="DEF")
    writer.add_argument("list_file", metavar="LIST")
    checker = modes.add_parser("check")
    checker.add_argument("pairs", nargs="+", metavar="LIST=DEF")
    args = parser.parse_args()

    if args.mode == "write":
        try:
            return write_list(args)
        except (OSError, ValueError, IndexError, PinError) as error:
            print(f"pin_list.py: {error}", file=sys.stderr)
            return 1
    return check_lists(args)


if __name__ == "__main__":
    sys.exit(main())
