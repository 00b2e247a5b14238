#!/usr/bin/env python3
"""Holds every macro of a layout to at least two M5 straps of each supply net.

Counts, from a DEF and the macros' LEFs, the M5 straps of VDD and VSS that
lie over each macro's supply bars of that net and overlap the macro, and the
M4-to-M5 vias of that net inside the macro. With --report, the grid stage's
own count (flow/power_grid.tcl) must give the same figures. Prints a line per
macro and net, then 'N passed, N failed', and exits 1 on any failure.
"""

import argparse
import os
import re
import sys
from pathlib import Path

NETS = ("VDD", "VSS")
LEAST = 2


def read_macro_views(paths):
    """Size and the x span of the M4 supply bars of each net, per macro."""
    views = {}
    for path in paths:
        name = pin = layer = size = None
        bars = {}
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name, size, pin, layer = words[1], None, None, None
                bars = {net: [] for net in NETS}
            elif name is None:
                continue
            elif words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                pin, layer = words[1], None
            elif words[:1] == ["OBS"] or (words[:1] == ["END"] and words[1:] == [pin]):
                pin = None
            elif words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and pin in NETS and layer == "M4":
                bars[pin].append((float(words[1]), float(words[3])))
            elif words[:2] == ["END", name]:
                if size is None or not all(bars[net] for net in NETS):
                    sys.exit(f"check straps: {path} gives no size or supply bars for {name}")
                views[name] = (size, {net: (min(b[0] for b in bars[net]), max(b[1] for b in bars[net]))
                                      for net in NETS})
                name = None
    return views


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    vias = {}
    if "\nVIAS" in text:
        section = text[text.index("\nVIAS"):text.index("END VIAS")]
        for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
            name, rest = match.groups()
            layers = set(re.findall(r"\b(M\d|V\d)\b", rest))
            vias[name] = {"M4", "M5"} <= layers and "V4" in layers

    components = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if master.startswith("fakeram") and placed:
            components.append((name.replace("\\", ""), master, float(placed.group(2)) / units,
                               float(placed.group(3)) / units, placed.group(4)))

    straps = {net: [] for net in NETS}
    cuts = {net: [] for net in NETS}
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
        net, rest = match.groups()
        if net not in NETS:
            continue
        for line in rest.splitlines():
            shape = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) (?:\+ \S+ \S+ )*\( (-?\d+) (-?\d+) \)"
                              r"(?: \( (\*|-?\d+) (\*|-?\d+) (?:-?\d+ )?\))?(?: (\S+))?", line)
            if not shape:
                continue
            layer, width, x0, y0, x1, y1, via = shape.groups()
            x0, y0 = int(x0), int(y0)
            if via:
                if vias.get(via) or re.match(r"(?i)via4|VIA45", via):
                    cuts[net].append((x0 / units, y0 / units))
                continue
            if layer != "M5" or x1 is None:
                continue
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            if x1 != x0:
                continue
            half = int(width) / 2
            straps[net].append(((x0 - half) / units, (x0 + half) / units, min(y0, y1) / units,
                                max(y0, y1) / units))
    return components, straps, cuts


def count(components, views, straps, cuts):
    figures = {}
    for name, master, x, y, orientation in components:
        (width, height), bars = views[master]
        mirrored = orientation in ("FN", "S")
        for net in NETS:
            low, high = bars[net]
            if mirrored:
                low, high = width - high, width - low
            low, high = x + low, x + high
            centres = {round((left + right) / 2, 4) for left, right, bottom, top in straps[net]
                       if left >= low - 1e-4 and right <= high + 1e-4 and bottom < y + height and top > y}
            landed = sum(1 for cx, cy in cuts[net] if x <= cx <= x + width and y <= cy <= y + height)
            figures[(name, net)] = (master, len(centres), landed)
    return figures


def read_report(path):
    figures = {}
    for line in open(path):
        if line.startswith("#") or line.startswith("macro\t") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            sys.exit(f"check straps: unreadable line in {path}: {line.strip()}")
        macro, master, net, number, landed = fields
        figures[(macro, net)] = (master, int(number), int(landed))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="layout DEF with its supply grid, such as floorplan.def")
    parser.add_argument("--report", help="the grid stage's macro_straps.rpt, whose figures must agree")
    args = parser.parse_args()

    platform = Path(os.environ.get("PLATFORM_DIR",
                                  Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
    for path in [args.def_file] + ([args.report] if args.report else []):
        if not Path(path).exists():
            print(f"FAIL inputs: {path} is missing")
            print("0 passed, 1 failed")
            return 1
    components, straps, cuts = read_def(args.def_file)
    if not components:
        print(f"FAIL inputs: no placed macro in {args.def_file}")
        print("0 passed, 1 failed")
        return 1
    masters = sorted({master for _, master, *_ in components})
    views = read_macro_views([platform / "lef" / f"{master}.lef" for master in masters])
    figures = count(components, views, straps, cuts)
    reported = read_report(args.report) if args.report else None

    passed = failed = 0
    for (macro, net), (master, number, landed) in sorted(figures.items()):
        faults = []
        if number < LEAST:
            faults.append(f"{number} M5 straps of {net}, at least {LEAST} needed")
        if landed == 0:
            faults.append(f"no M4-to-M5 via of {net}")
        if reported is not None and reported.get((macro, net)) != (master, number, landed):
            faults.append(f"the grid stage reports {reported.get((macro, net))}")
        line = f"{macro} ({master}) {net}: {number} straps, {landed} vias"
        if faults:
            failed += 1
            print(f"FAIL {line}: {'; '.join(faults)}")
        else:
            passed += 1
            print(f"PASS {line}")
    if reported is not None:
        for macro, net in sorted(set(reported) - set(figures)):
            failed += 1
            print(f"FAIL {macro} {net}: in the grid stage's report, not placed in {args.def_file}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
