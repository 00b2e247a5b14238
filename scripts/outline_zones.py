#!/usr/bin/env python3
"""Use of each floorplan zone's tracks in a global route, or in a routed DEF.

Reads the zones written by flow/outline_route.tcl, the router's guides and
its congestion report, and writes one row per zone and layer: the guides'
length along the layer's direction inside the zone, the tracks' length there
less the quarter held back for the detailed router, their ratio, and the
gcells of the congestion report inside the zone with their worst usage over
capacity. With --def in place of the guides and the congestion report, it
counts the signal wires of a routed layout instead, against all the tracks.
Any line that it cannot read stops it.
"""

import argparse
import re
import sys

# Direction and pitch (um) of the routing layers in the kit's technology LEF
LAYERS = {
    "M2": ("H", 0.036), "M3": ("V", 0.036), "M4": ("H", 0.048),
    "M5": ("V", 0.048), "M6": ("H", 0.064), "M7": ("V", 0.064),
}
RESERVE = 0.25


def fail(message):
    print("outline zones: " + message, file=sys.stderr)
    sys.exit(1)


def read_zones(path):
    zones = []
    for line in open(path):
        if line.startswith("#") or line.startswith("zone\t") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            fail("unreadable zone line: " + line.strip())
        box = [float(value) for value in fields[1:]]
        zones.append((fields[0], box))
    if not zones:
        fail("no zones in " + path)
    return zones


def read_guides(path, dbu):
    guides = []
    net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif words[0] in "()":
            continue
        elif len(words) == 5 and net is not None:
            x0, y0, x1, y1 = (int(value) / dbu for value in words[:4])
            guides.append((words[4], x0, y0, x1, y1))
        else:
            fail("unreadable guide line: " + line.strip())
    if not guides:
        fail("no guides in " + path)
    return guides


def read_congestion(path):
    markers = []
    usage = None
    for line in open(path):
        match = re.search(r"capacity:(\d+) usage:(\d+)", line)
        if match:
            usage = (int(match.group(1)), int(match.group(2)))
            continue
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            if usage is None:
                fail("a congestion box without its capacity in " + path)
            markers.append(([float(value) for value in match.groups()], usage))
            usage = None
    return markers


def read_wires(path):
    """Signal wire segments of a routed DEF's NETS section, as guides"""
    wires = []
    units = None
    inside = False
    layer = None
    last = None
    for line in open(path):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        words = line.replace("(", " ( ").replace(")", " ) ").split()
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[index + 1]
                last = None
                index += 2
                continue
            if word == "RECT" or word == "VIRTUAL":
                index = words.index(")", index) + 1
                continue
            if word == "(" and layer is None:
                index = words.index(")", index) + 1
                continue
            if word == "(":
                close = words.index(")", index)
                point = words[index + 1:close]
                if len(point) < 2:
                    fail("unreadable wire in " + path + ": " + line.strip())
                x = last[0] if point[0] == "*" else int(point[0])
                y = last[1] if point[1] == "*" else int(point[1])
                if last is not None and layer in LAYERS:
                    wires.append((layer, min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)))
                last = (x, y)
                index = close + 1
                continue
            if word.startswith("-"):
                layer = None
                last = None
            index += 1
    if units is None or not wires:
        fail("no units or no signal wires in " + path)
    return [(layer, x0 / units, y0 / units, x1 / units, y1 / units) for layer, x0, y0, x1, y1 in wires]


def overlap(a0, a1, b0, b1):
    return max(0.0, min(a1, b1) - max(a0, b0))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--zones", required=True)
    parser.add_argument("--guides")
    parser.add_argument("--congestion")
    parser.add_argument("--def", dest="def_file", help="a routed DEF, counted in place of the guides")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    zones = read_zones(args.zones)
    if args.def_file:
        guides = read_wires(args.def_file)
        markers = []
        reserve = 0.0
    elif args.guides and args.congestion:
        guides = read_guides(args.guides, args.dbu)
        markers = read_congestion(args.congestion)
        reserve = RESERVE
    else:
        fail("give --guides and --congestion, or --def")

    rows = ["# written by scripts/outline_zones.py",
            "%-16s %-5s %9s %9s %6s %8s %6s" % ("zone", "layer", "wire_um" if args.def_file else "guide_um", "track_um", "use",
                                                "reserve", "worst")]
    for name, (x0, y0, x1, y1) in zones:
        if x1 <= x0 or y1 <= y0:
            rows.append("%-16s empty" % name)
            continue
        inside = [(box, used) for box, used in markers
                  if overlap(box[0], box[2], x0, x1) > 0 and overlap(box[1], box[3], y0, y1) > 0]
        worst = max((used[1] / used[0] for _, used in inside if used[0]), default=0.0)
        for layer, (direction, pitch) in LAYERS.items():
            length = 0.0
            for guide_layer, gx0, gy0, gx1, gy1 in guides:
                if guide_layer != layer:
                    continue
                if direction == "H":
                    if gy1 == gy0:
                        length += overlap(gx0, gx1, x0, x1) if y0 <= gy0 <= y1 else 0.0
                        continue
                    across = overlap(gy0, gy1, y0, y1)
                    if across > 0:
                        length += overlap(gx0, gx1, x0, x1) * across / (gy1 - gy0)
                else:
                    if gx1 == gx0:
                        length += overlap(gy0, gy1, y0, y1) if x0 <= gx0 <= x1 else 0.0
                        continue
                    across = overlap(gx0, gx1, x0, x1)
                    if across > 0:
                        length += overlap(gy0, gy1, y0, y1) * across / (gx1 - gx0)
            if direction == "H":
                tracks = (y1 - y0) / pitch * (x1 - x0)
            else:
                tracks = (x1 - x0) / pitch * (y1 - y0)
            tracks *= 1.0 - reserve
            first = layer == "M2"
            rows.append("%-16s %-5s %9.0f %9.0f %5.0f%% %8s %6s" % (
                name, layer, length, tracks, 100.0 * length / tracks,
                len(inside) if first else "", "%.0f%%" % (100.0 * worst) if first else ""))
    with open(args.report, "w") as report:
        report.write("\n".join(rows) + "\n")
    print("\n".join(rows))


if __name__ == "__main__":
    main()
