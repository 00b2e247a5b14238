#!/usr/bin/env python3
"""Holds revision B's or C's pins to revision A's (the kept edges exactly, the east edge in order), or a
release of a revision to an earlier one of the same outline, every pin exactly."""

import argparse
import re
import sys
from pathlib import Path

NARROWING = 0.10            # the east edge moves west by this share of revision A's die width
SITE_UM = 0.054             # the die width is a whole number of sites
KEPT_EDGES = ("west", "north", "south")
# Revision C's die, whose west and south edges are revision A's
REVISION_C_DIE_UM = (241.65, 151.02)


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, faults, detail=""):
        if faults:
            self.failed += 1
            for fault in faults[:10]:
                print(f"FAIL {name}: {fault}")
            if len(faults) > 10:
                print(f"FAIL {name}: {len(faults) - 10} more")
        else:
            self.passed += 1
            print(f"PASS {name}" + (f": {detail}" if detail else ""))


def transform(box, x, y, orientation):
    """Absolute box, in database units, of a shape given relative to a pin's origin."""
    x1, y1, x2, y2 = box
    turn = {
        "N": lambda a, b: (a, b),
        "S": lambda a, b: (-a, -b),
        "W": lambda a, b: (-b, a),
        "E": lambda a, b: (b, -a),
        "FN": lambda a, b: (-a, b),
        "FS": lambda a, b: (a, -b),
        "FW": lambda a, b: (b, a),
        "FE": lambda a, b: (-b, -a),
    }[orientation]
    points = [turn(a, b) for a, b in ((x1, y1), (x2, y2))]
    xs = [x + p[0] for p in points]
    ys = [y + p[1] for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_pins(path):
    """Units, die and the signal pins of a DEF: {port: [(layer, box), ...]} in database units."""
    units = None
    die = None
    pins = {}
    faults = []
    record = None
    with open(path) as text:
        for line in text:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if die is None:
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = tuple(int(value) for value in match.groups())
            if line.startswith("PINS"):
                record = ""
                continue
            if record is None:
                continue
            if line.startswith("END PINS"):
                break
            record += line
            if not line.rstrip().endswith(";"):
                continue
            pin, record = record, ""
            name = re.match(r"\s*- (\S+) \+ NET", pin)
            if not name:
                faults.append(f"unreadable pin in {path}: {pin.strip()[:60]}")
                continue
            if "+ SPECIAL" in pin or "USE POWER" in pin or "USE GROUND" in pin:
                continue
            port = name.group(1).replace("\\", "")
            shapes = []
            for port_text in re.split(r"\+ PORT", pin)[1:] or [pin]:
                placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port_text)
                layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                    port_text)
                if not placed or not layers:
                    continue
                for layer, *box in layers:
                    shapes.append((layer, transform([int(v) for v in box], int(placed.group(1)),
                                                    int(placed.group(2)), placed.group(3))))
            pins[port] = sorted(shapes)
    if units is None or die is None:
        faults.append(f"no units or die area in {path}")
    elif record is None:
        faults.append(f"no PINS section in {path}")
    return units, die, pins, faults


def edge_of(box, die):
    x1, y1, x2, y2 = box
    if x1 <= die[0]:
        return "west"
    if x2 >= die[2]:
        return "east"
    if y1 <= die[1]:
        return "south"
    if y2 >= die[3]:
        return "north"
    return "inside"


def microns(value, units):
    return f"{value / units:.3f}"


def describe(shapes, units):
    return ", ".join(f"{layer} ({', '.join(microns(v, units) for v in box)})" for layer, box in shapes)


def check_outline(results, reference, candidate):
    units, die_a = reference[0], reference[1]
    die_b = candidate[1]
    faults = []
    if candidate[0] != units:
        faults.append(f"database units {candidate[0]}, revision A has {units}")
    if (die_b[0], die_b[1], die_b[3]) != (die_a[0], die_a[1], die_a[3]):
        faults.append(f"die ({', '.join(microns(v, units) for v in die_b)}) does not keep revision A's "
                      f"west, south and north edges ({', '.join(microns(v, units) for v in die_a)})")
    width_a = die_a[2] - die_a[0]
    width_b = die_b[2] - die_b[0]
    moved = width_a - width_b
    wanted = NARROWING * width_a
    if abs(moved - wanted) > SITE_UM * units / 2:
        faults.append(f"the east edge moved {microns(moved, units)} um, not {NARROWING:.0%} of "
                      f"{microns(width_a, units)} um ({microns(wanted, units)} um) to the nearest site")
    results.report("outline", faults, f"die {microns(width_b, units)} x {microns(die_b[3] - die_b[1], units)} um, "
                   f"east edge {microns(moved, units)} um west of revision A's")


def check_outline_c(results, reference, candidate):
    units, die_a = reference[0], reference[1]
    die_c = candidate[1]
    width, height = (round(value * units) for value in REVISION_C_DIE_UM)
    faults = []
    if candidate[0] != units:
        faults.append(f"database units {candidate[0]}, revision A has {units}")
    if die_c != (die_a[0], die_a[1], die_a[0] + width, die_a[1] + height):
        faults.append(f"die ({', '.join(microns(v, units) for v in die_c)}) is not {REVISION_C_DIE_UM[0]} x "
                      f"{REVISION_C_DIE_UM[1]} um from revision A's south-west corner")
    results.report("outline", faults, f"die {microns(die_c[2] - die_c[0], units)} x "
                   f"{microns(die_c[3] - die_c[1], units)} um, west and south edges as in revision A")


def check_ports(results, reference, candidate):
    pins_a, pins_b = reference[2], candidate[2]
    faults = []
    for port in sorted(set(pins_a) - set(pins_b)):
        faults.append(f"{port} is missing")
    for port in sorted(set(pins_b) - set(pins_a)):
        faults.append(f"{port} is not a port of revision A")
    for port in sorted(set(pins_a) | set(pins_b)):
        if port in pins_a and not pins_a[port]:
            faults.append(f"{port} has no placed pin in revision A")
        if port in pins_b and not pins_b[port]:
            faults.append(f"{port} has no placed pin")
    results.report("ports", faults, f"{len(pins_b)} signal pins, as in revision A")


def check_kept(results, reference, candidate, follow_north=False):
    """Pins of the kept edges as in revision A; with follow_north, the north
    pins keep their x, layer and shape on a north edge that has moved."""
    units, die_a, pins_a = reference[:3]
    die_b, pins_b = candidate[1], candidate[2]
    rise = die_b[3] - die_a[3] if follow_north else 0
    faults = []
    counts = dict.fromkeys(KEPT_EDGES, 0)
    for port, shapes in sorted(pins_a.items()):
        if not shapes or edge_of(shapes[0][1], die_a) not in KEPT_EDGES:
            continue
        edge = edge_of(shapes[0][1], die_a)
        counts[edge] += 1
        moved = pins_b.get(port)
        if not moved:
            continue
        place = "revision A has"
        if edge == "north" and follow_north:
            shapes = sorted((layer, (x1, y1 + rise, x2, y2 + rise)) for layer, (x1, y1, x2, y2) in shapes)
            place = "revision A's on the new north edge is"
        if moved != shapes:
            faults.append(f"{port} is {describe(moved, units)}, {place} {describe(shapes, units)}")
        elif edge_of(moved[0][1], die_b) != edge:
            faults.append(f"{port} is no longer on the {edge} edge")
    detail = ", ".join(f"{count} {edge}" for edge, count in counts.items())
    if follow_north:
        detail += f", each with revision A's layer and shape, the north pins {microns(rise, units)} um in y"
    else:
        detail += ", each with revision A's layer and shape"
    results.report("kept pins", faults, detail)


def check_same(results, reference, candidate):
    """Die and every pin exactly as in the earlier release of the same revision."""
    units, die_a, pins_a = reference[:3]
    faults = []
    if candidate[0] != units or candidate[1] != die_a:
        faults.append(f"die ({', '.join(microns(v, units) for v in candidate[1])}) is not the earlier "
                      f"release's ({', '.join(microns(v, units) for v in die_a)})")
    results.report("outline", faults, f"die {microns(die_a[2] - die_a[0], units)} x "
                   f"{microns(die_a[3] - die_a[1], units)} um, as in the earlier release")
    faults = []
    for port, shapes in sorted(pins_a.items()):
        moved = candidate[2].get(port)
        if moved and moved != shapes:
            faults.append(f"{port} is {describe(moved, units)}, the earlier release has {describe(shapes, units)}")
    results.report("same pins", faults, f"{len(pins_a)} pins, each with the earlier release's layer, shape "
                   "and place")


def east_pins(pins, die):
    rows = []
    for port, shapes in pins.items():
        if shapes and edge_of(shapes[0][1], die) == "east":
            rows.append(((shapes[0][1][1] + shapes[0][1][3]) / 2, port, shapes))
    return [(port, shapes) for _, port, shapes in sorted(rows)]


def check_east(results, reference, candidate):
    units, die_a, pins_a = reference[:3]
    die_b, pins_b = candidate[1], candidate[2]
    order_a = east_pins(pins_a, die_a)
    order_b = east_pins(pins_b, die_b)
    shift = die_a[2] - die_b[2]
    faults = []
    if [port for port, _ in order_a] != [port for port, _ in order_b]:
        names_a = [port for port, _ in order_a]
        names_b = [port for port, _ in order_b]
        for position, (name_a, name_b) in enumerate(zip(names_a, names_b)):
            if name_a != name_b:
                faults.append(f"east pin {position} is {name_b}, revision A has {name_a}")
        if len(names_a) != len(names_b):
            faults.append(f"{len(names_b)} east pins, revision A has {len(names_a)}")
    for (port, shapes_a), (_, shapes_b) in zip(order_a, order_b):
        wanted = sorted((layer, (x1 - shift, y1, x2 - shift, y2)) for layer, (x1, y1, x2, y2) in shapes_a)
        if shapes_b != wanted:
            faults.append(f"{port} is {describe(shapes_b, units)}, not {describe(wanted, units)} "
                          f"(revision A's shape at the new edge)")
    results.report("east pins", faults, f"{len(order_b)} pins in revision A's order, "
                   f"{microns(shift, units)} um west with their heights")
    return order_b


def check_east_order(results, reference, candidate):
    """East pins in revision A's order, each on the east edge with revision A's layer and size."""
    units, die_a, pins_a = reference[:3]
    die_c, pins_c = candidate[1], candidate[2]
    order_a = east_pins(pins_a, die_a)
    order_c = east_pins(pins_c, die_c)
    names_a = [port for port, _ in order_a]
    names_c = [port for port, _ in order_c]
    faults = []
    for position, (name_a, name_c) in enumerate(zip(names_a, names_c)):
        if name_a != name_c:
            faults.append(f"east pin {position} is {name_c}, revision A has {name_a}")
    if len(names_a) != len(names_c):
        faults.append(f"{len(names_c)} east pins, revision A has {len(names_a)}")
    sizes_a = {port: [(layer, x2 - x1, y2 - y1) for layer, (x1, y1, x2, y2) in shapes] for port, shapes in order_a}
    for port, shapes in order_c:
        sizes = [(layer, x2 - x1, y2 - y1) for layer, (x1, y1, x2, y2) in shapes]
        if port in sizes_a and sizes != sizes_a[port]:
            faults.append(f"{port} is {describe(shapes, units)}, not of revision A's layer and size")
    low = min((shapes[0][1][1] for _, shapes in order_c), default=0)
    high = max((shapes[0][1][3] for _, shapes in order_c), default=0)
    results.report("east pins", faults, f"{len(order_c)} pins in revision A's order, y {microns(low, units)} "
                   f"to {microns(high, units)} um")
    return order_c


def write_table(table, order, units):
    lines = ["# generated by scripts/check_revb_pins.py from revision C's DEF",
             "edge\torder\tport\tlayer\tx_um\ty_um"]
    for position, (port, shapes) in enumerate(order):
        layer, (x1, y1, x2, y2) = shapes[0]
        lines.append(f"east\t{position}\t{port}\t{layer}\t{(x1 + x2) / 2 / units:.3f}\t{(y1 + y2) / 2 / units:.3f}")
    table.write_text("\n".join(lines) + "\n")
    print(f"wrote {table}: {len(order)} east pins")


def check_table(results, table, order, units):
    faults = []
    if not table.exists():
        results.report("east pin file", [f"{table} is missing"])
        return
    rows = []
    for line in table.read_text().splitlines():
        if line.startswith("#") or line.startswith("edge\t") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] != "east":
            faults.append(f"unreadable line in {table.name}: {line}")
            continue
        rows.append(fields)
    if len(rows) != len(order):
        faults.append(f"{table.name} lists {len(rows)} pins, the layout has {len(order)} on the east edge")
    for position, (row, (port, shapes)) in enumerate(zip(rows, order)):
        _, listed_order, listed_port, layer, x, y = row
        x1, y1, x2, y2 = shapes[0][1]
        centre = (f"{(x1 + x2) / 2 / units:.3f}", f"{(y1 + y2) / 2 / units:.3f}")
        if (listed_order, listed_port, layer, x, y) != (str(position), port, shapes[0][0], *centre):
            faults.append(f"{table.name} line {position} is {' '.join(row[1:])}, the layout has "
                          f"{position} {port} {shapes[0][0]} {' '.join(centre)}")
    results.report("east pin file", faults, f"{table.name} lists the layout's {len(order)} east pins in order")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", default="build/denc/final.def", help="revision A's DEF")
    parser.add_argument("--candidate", default="build/denc_revb/final.def", help="revision B's DEF")
    parser.add_argument("--east-pins", default="build/denc_revb/east_pins.tsv",
                        help="revision B's east pin order for the top level")
    parser.add_argument("--revision", choices=("b", "c"), default="b",
                        help="revision C keeps revision A's west and south edges and a die of its own, "
                        "its north pins move with the north edge, and its east pins keep only their order")
    parser.add_argument("--write-east-pins", help="revision C: file to write the east pin order to")
    parser.add_argument("--same", action="store_true",
                        help="the candidate is a later release of the reference's revision: every pin as it was")
    args = parser.parse_args()

    results = Results()
    missing = [path for path in (args.reference, args.candidate) if not Path(path).exists()]
    if missing:
        results.report("inputs", [f"{path} is missing" for path in missing])
        print(f"{results.passed} passed, {results.failed} failed")
        return 1
    reference = read_pins(args.reference)
    candidate = read_pins(args.candidate)
    faults = reference[3] + candidate[3]
    results.report("inputs", faults, f"{args.reference} and {args.candidate} read")
    if faults:
        print(f"{results.passed} passed, {results.failed} failed")
        return 1

    if args.same:
        check_same(results, reference, candidate)
        check_ports(results, reference, candidate)
        order = check_east_order(results, reference, candidate)
        if args.write_east_pins:
            write_table(Path(args.write_east_pins), order, candidate[0])
    elif args.revision == "c":
        check_outline_c(results, reference, candidate)
        check_ports(results, reference, candidate)
        check_kept(results, reference, candidate, follow_north=True)
        order = check_east_order(results, reference, candidate)
        if args.write_east_pins:
            write_table(Path(args.write_east_pins), order, candidate[0])
    else:
        check_outline(results, reference, candidate)
        check_ports(results, reference, candidate)
        check_kept(results, reference, candidate)
        order = check_east(results, reference, candidate)
        check_table(results, Path(args.east_pins), order, candidate[0])

    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
