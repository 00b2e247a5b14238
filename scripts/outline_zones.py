#!/usr/bin/env python3
"""Use of each floorplan zone's tracks in a global route.

Reads the zones written by flow/outline_route.tcl, the router's guides and
its congestion report, and writes one row per zone and layer: the guides'
length along the layer's direction inside the zone, the tracks' length there
less the quarter held back for the detailed router, their ratio, and the
gcells of the congestion report inside the zone with their worst usage over
capacity. Any line that it cannot read stops it.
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


def overlap(a0, a1, b0, b1):
    return max(0.0, min(a1, b1) - max(a0, b0))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--zones", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    zones = read_zones(args.zones)
    guides = read_guides(args.guides, args.dbu)
    markers = read_congestion(args.congestion)

    rows = ["# written by scripts/outline_zones.py",
            "%-16s %-5s %9s %9s %6s %8s %6s" % ("zone", "layer", "guide_um", "track_um", "use",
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
                    across = overlap(gy0, gy1, y0, y1)
                    if across > 0:
                        length += overlap(gx0, gx1, x0, x1) * across / (gy1 - gy0)
                else:
                    across = overlap(gx0, gx1, x0, x1)
                    if across > 0:
                        length += overlap(gy0, gy1, y0, y1) * across / (gx1 - gx0)
            if direction == "H":
                tracks = (y1 - y0) / pitch * (x1 - x0)
            else:
                tracks = (x1 - x0) / pitch * (y1 - y0)
            tracks *= 1.0 - RESERVE
            first = layer == "M2"
            rows.append("%-16s %-5s %9.0f %9.0f %5.0f%% %8s %6s" % (
                name, layer, length, tracks, 100.0 * length / tracks,
                len(inside) if first else "", "%.0f%%" % (100.0 * worst) if first else ""))
    with open(args.report, "w") as report:
        report.write("\n".join(rows) + "\n")
    print("\n".join(rows))


if __name__ == "__main__":
    main()
