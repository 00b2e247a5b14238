#!/usr/bin/env python3
"""Holds the placed design and the layout settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Outline targets of each revision: starting utilization in percent (cells and
# macros over the core), die width over height, and the western share of the
# north and south edges that holds their pins. Revision B is revision A made
# one tenth narrower, so its north and south pins are held to revision A's
# coordinates by the pin check of revision B instead. Revision C has an exact
# die within an aspect range, and its west, north and south pins keep
# revision A's places along their edges, which fill nearly all of its south
# edge, so they are held by the kept-pin check.
REVISIONS = {
    "a": {"utilization": 41.0, "aspect": 1.6, "side_share": 0.85},
    "b": {"utilization": 48.0, "aspect": 1.6 * 0.9, "side_share": 1.0},
    "c": {"utilization": 57.0, "aspect_range": (1.6, 1.7), "die": (241.65, 151.02), "side_share": 1.0,
          "trace_column": True, "limits": "signoff/denc_900_revc.limits.toml"},
    # Revision D keeps revision C's structure and pins in a die held under the
    # area goal of its limits, with eight parity macros at the channel mouths.
    "d": {"utilization": 56.5, "aspect_range": (1.6, 1.7), "die": (248.616, 155.25), "side_share": 1.0,
          "trace_column": True, "limits": "signoff/denc_900_revd.limits.toml", "macros": 22,
          "parity": True},
}
MACRO_MASTERS = ("fakeram7_64x256", "fakeram7_256x32", "fakeram7_64x21", "fakeram7_256x34")
HALO_UM = 2.16              # rows are cut this far around every macro
UTILIZATION_TOLERANCE = 1.0  # percentage points
ASPECT_TOLERANCE = 0.01     # relative
KEEP_OUT_UM = 2.0           # least space between a macro and any standard cell
CORNER_UM = 10.0            # clock and core reset pins lie this close to the southwest corner
CHAIN_COUNT = 16
CHAIN_LIMIT = 600
SPARE_PREFIX = "spare_"
DOMAINS = ("clk", "lite_clk")
TOP_SIGNAL_LAYER = "M7"

# Orientations that keep a macro's pins on M4 tracks
UNROTATED = {"N", "FN", "S", "FS"}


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


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def transform(box, x, y, orientation):
    """Absolute box of a shape given relative to a pin's origin."""
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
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
    points = [turn(a, b) for a, b in corners]
    xs = [x + p[0] for p in points]
    ys = [y + p[1] for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    """Die, rows, components, pins and the nets of the pins that scan uses."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        x, y, _, count, _, step, _ = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count) * float(step) / units))

    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if placed:
            location = (float(placed.group(2)) / units, float(placed.group(3)) / units, placed.group(4))
        else:
            location = None
        components[name.replace("\\", "")] = (master, location)

    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section, re.M | re.S):
        name, _, rest = match.groups()
        if "+ SPECIAL" in rest or "USE POWER" in rest or "USE GROUND" in rest:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not layer or not placed:
            pins[name.replace("\\", "")] = None
            continue
        box = [float(v) / units for v in layer.groups()[1:]]
        absolute = transform(box, float(placed.group(2)) / units, float(placed.group(3)) / units,
                             placed.group(4))
        pins[name.replace("\\", "")] = (layer.group(1), absolute)

    connections = {}
    upper_wires = []
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
        net, rest = match.groups()
        net = net.replace("\\", "")
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", rest):
            connections[(instance.replace("\\", ""), pin)] = net
        if re.search(r"(ROUTED|NEW) (M8|M9|Pad)\b", rest):
            upper_wires.append(net)
    return die, rows, components, pins, connections, upper_wires


def pin_sides(path, macro):
    """Sides of a macro's outline, unturned and unmirrored, that its signal pins touch."""
    sides = set()
    inside = signal = False
    width = height = None
    for line in open(path):
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif not inside:
            continue
        elif words[:2] == ["END", macro]:
            break
        elif words[:1] == ["SIZE"]:
            width, height = float(words[1]), float(words[3])
        elif words[:1] == ["PIN"]:
            signal = False
        elif words[:1] == ["USE"]:
            signal = words[1] == "SIGNAL"
        elif words[:1] == ["RECT"] and signal and width:
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            if x1 <= 1e-3:
                sides.add("west")
            elif x2 >= width - 1e-3:
                sides.add("east")
            elif y1 <= 1e-3:
                sides.add("south")
            elif y2 >= height - 1e-3:
                sides.add("north")
            else:
                sides.add("inside")
    return sides


def macro_boxes(components, sizes):
    boxes = {}
    for name, (master, location) in components.items():
        if master.startswith("fakeram") and location:
            width, height = sizes[master]
            x, y, orientation = location
            if orientation in ("W", "E", "FW", "FE"):
                width, height = height, width
            boxes[name] = (x, y, x + width, y + height, orientation)
    return boxes


def edge_of(box, die):
    x1, y1, x2, y2 = box
    _, _, width, height = die
    if x1 <= 1e-3:
        return "west"
    if x2 >= width - 1e-3:
        return "east"
    if y1 <= 1e-3:
        return "south"
    if y2 >= height - 1e-3:
        return "north"
    return "inside"


def expected_edge(port):
    if port.startswith("base_"):
        return "west"
    if port.startswith("target_"):
        return "north"
    if port.startswith("ops_"):
        return "east"
    return "south"


def check_outline(results, floorplan, sizes, target):
    die, rows, components, *_ = floorplan
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    faults = []
    if "aspect_range" in target:
        low, high = target["aspect_range"]
        if not low <= aspect <= high:
            faults.append(f"die {width:.2f} x {height:.2f} um is {aspect:.3f}:1, target {low}:1 to {high}:1")
    elif abs(aspect / target["aspect"] - 1) > ASPECT_TOLERANCE:
        faults.append(f"die {width:.2f} x {height:.2f} um is {aspect:.3f}:1, "
                      f"target {target['aspect']:.2f}:1 within {ASPECT_TOLERANCE:.0%}")
    results.report("aspect", faults, f"die {width:.2f} x {height:.2f} um, {aspect:.3f}:1")

    limit = die_limit(target.get("limits"))
    if limit is not None:
        faults = []
        if width * height > limit + 1e-6:
            faults.append(f"die {width:.3f} x {height:.3f} um is {width * height:.2f} um2, over {limit} um2")
        results.report("die area", faults, f"{width * height:.2f} um2, at most {limit} um2")

    if "die" in target:
        wanted_width, wanted_height = target["die"]
        faults = []
        if (die[0], die[1], round(width, 3), round(height, 3)) != (0, 0, wanted_width, wanted_height):
            faults.append(f"die ({', '.join(f'{value:.3f}' for value in die)}), "
                          f"0 0 {wanted_width} {wanted_height} expected")
        results.report("die", faults, f"{width:.2f} x {height:.2f} um, {width * height:.2f} um2")

    core_x1 = min(r[0] for r in rows)
    core_y1 = min(r[1] for r in rows)
    core_x2 = max(r[0] + r[2] for r in rows)
    core_y2 = max(r[1] for r in rows) + 0.27
    core_area = (core_x2 - core_x1) * (core_y2 - core_y1)
    cells = 0.0
    unknown = set()
    for master, _ in components.values():
        if master.startswith("TAPCELL"):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        cells += sizes[master][0] * sizes[master][1]
    utilization = 100 * cells / core_area
    faults = [f"no LEF size for {master}" for master in sorted(unknown)]
    if abs(utilization - target["utilization"]) > UTILIZATION_TOLERANCE:
        faults.append(f"starting utilization {utilization:.1f}%, target {target['utilization']}% "
                      f"within {UTILIZATION_TOLERANCE} points")
    results.report("utilization", faults,
                   f"{utilization:.1f}% of a {core_x2 - core_x1:.2f} x {core_y2 - core_y1:.2f} um core")


def die_limit(limits_file):
    """The die area goal of a limits file, or None where it sets none."""
    if not limits_file:
        return None
    limits = tomllib.loads((ROOT / limits_file).read_text())
    for goal in limits.get("goal", []):
        if goal.get("figure") == "die_area_um2":
            return goal["max"]
    return None


def check_macros(results, placed, sizes, expected=14):
    die, rows, components, *_ = placed
    boxes = macro_boxes(components, sizes)
    faults = []
    if len(boxes) != expected:
        faults.append(f"{len(boxes)} placed macros, {expected} expected")
    for name, box in sorted(boxes.items()):
        orientation = box[4]
        bank = re.match(r"u_lane(\d)\W+u_bank_(even|odd)\W+u_ram$", name)
        parity = re.match(r"u_lane(\d)\W+u_parity_(even|odd)\W+u_ram$", name)
        if orientation not in UNROTATED:
            faults.append(f"{name} is turned ({orientation})")
        elif bank and bank.group(2) == "even" and orientation != "FN":
            faults.append(f"{name} is {orientation}, even banks are MY (FN)")
        elif bank and bank.group(2) == "odd" and orientation != "N":
            faults.append(f"{name} is {orientation}, odd banks are R0 (N)")
        elif parity and parity.group(2) == "even" and orientation != "N":
            faults.append(f"{name} is {orientation}, even parity macros are R0 (N) with their pins west")
        elif parity and parity.group(2) == "odd" and orientation != "FN":
            faults.append(f"{name} is {orientation}, odd parity macros are MY (FN) with their pins east")
    results.report("orientation", faults, "even banks MY, odd banks R0, none turned")

    faults = []
    for name, (master, location) in components.items():
        if master.startswith("fakeram") or not location or master not in sizes:
            continue
        x, y, _ = location
        width, height = sizes[master]
        for macro, (mx1, my1, mx2, my2, _) in boxes.items():
            if (x < mx2 + KEEP_OUT_UM - 1e-3 and x + width > mx1 - KEEP_OUT_UM + 1e-3
                    and y < my2 + KEEP_OUT_UM - 1e-3 and y + height > my1 - KEEP_OUT_UM + 1e-3):
                faults.append(f"{name} at ({x:.3f}, {y:.3f}) is within {KEEP_OUT_UM} um of {macro}")
    results.report("keep-out", faults, f"no cell within {KEEP_OUT_UM} um of a macro")
    return boxes


def check_pins(results, placed, boxes, side_share):
    die, _, _, pins, *_ = placed
    width = die[2] - die[0]
    faults = []
    for port, pin in sorted(pins.items()):
        if pin is None:
            faults.append(f"{port} has no placed pin")
            continue
        layer, box = pin
        edge = edge_of(box, die)
        if port in ("clk", "lite_clk", "rst_n"):
            if edge != "south" or box[0] > CORNER_UM:
                faults.append(f"{port} is on the {edge} edge at x {box[0]:.2f} um, "
                              f"not within {CORNER_UM} um of the southwest corner")
            continue
        wanted = expected_edge(port)
        if edge != wanted:
            faults.append(f"{port} is on the {edge} edge, not the {wanted}")
        elif edge in ("north", "south") and box[2] > side_share * width + 1e-3:
            faults.append(f"{port} at x {box[2]:.2f} um is east of {side_share:.0%} of the "
                          f"{width:.2f} um edge")
    results.report("pin sides", faults, f"{len(pins)} pins on their edges")

    faults = []
    for base in range(4):
        lane = [b for n, b in boxes.items() if re.match(rf"u_lane{base}\W+u_bank_", n)]
        if not lane:
            faults.append(f"lane {base} has no banks")
            continue
        low = min(b[1] for b in lane)
        high = max(b[3] for b in lane)
        for bit in range(64 * base, 64 * base + 64):
            pin = pins.get(f"base_tdata[{bit}]")
            if pin and not low <= (pin[1][1] + pin[1][3]) / 2 <= high:
                faults.append(f"base_tdata[{bit}] is not level with lane {base} "
                              f"({low:.2f} to {high:.2f} um)")
    results.report("base pins", faults, "each base level with its lane cell")


def check_parity_mouths(results, boxes):
    """Each lane's two parity macros side by side at its channel's mouth: within
    the channel's width, the even one west of the odd one, a halo clear of the
    banks, the south row's in the row gap below the north banks' halo and the
    north row's at the foot of the north strip, one halo above its banks."""
    faults = []
    north_foot = min((b[1] for n, b in boxes.items() if re.match(r"u_lane[23]\W+u_bank_", n)), default=0.0)
    for lane in range(4):
        even_bank = boxes.get(f"u_lane{lane}/u_bank_even/u_ram")
        odd_bank = boxes.get(f"u_lane{lane}/u_bank_odd/u_ram")
        even = boxes.get(f"u_lane{lane}/u_parity_even/u_ram")
        odd = boxes.get(f"u_lane{lane}/u_parity_odd/u_ram")
        if not all((even_bank, odd_bank, even, odd)):
            faults.append(f"lane {lane} lacks a bank or a parity macro")
            continue
        banks_top = max(even_bank[3], odd_bank[3])
        for side, box in (("even", even), ("odd", odd)):
            name = f"u_lane{lane}/u_parity_{side}/u_ram"
            if box[0] < even_bank[2] + HALO_UM - 1e-3 or box[2] > odd_bank[0] - HALO_UM + 1e-3:
                faults.append(f"{name} at x {box[0]:.3f} to {box[2]:.3f} um is not a halo inside lane {lane}'s "
                              f"channel ({even_bank[2]:.3f} to {odd_bank[0]:.3f} um)")
            if box[1] < banks_top + HALO_UM - 1e-3:
                faults.append(f"{name} at y {box[1]:.3f} um is within a halo of its banks' top at {banks_top:.3f} um")
            elif box[1] > banks_top + HALO_UM + 0.048 + 1e-3:
                faults.append(f"{name} at y {box[1]:.3f} um is not at the mouth, one halo above {banks_top:.3f} um")
            if lane < 2 and box[3] > north_foot - HALO_UM + 1e-3:
                faults.append(f"{name} reaches y {box[3]:.3f} um, within a halo of the north banks at "
                              f"{north_foot:.3f} um")
        if even[2] > odd[0] - 2 * HALO_UM + 1e-3:
            faults.append(f"lane {lane}'s parity macros are not side by side two halos apart, even west")
        elif abs(even[1] - odd[1]) > 1e-3:
            faults.append(f"lane {lane}'s parity macros stand at y {even[1]:.3f} and {odd[1]:.3f} um")
    results.report("parity macros", faults, "each lane's pair side by side at its channel's mouth")


def check_trace_column(results, placed, boxes, lef_path):
    """Trace macros unmirrored with their pins west toward the parse, and the
    operation pins south of the stack."""
    pins = placed[3]
    faults = []
    sides = pin_sides(lef_path, "fakeram7_256x32")
    if sides != {"west"}:
        faults.append(f"the signal pins of fakeram7_256x32 touch its {', '.join(sorted(sides)) or 'no'} side, "
                      f"not the west alone")
    trace = {name: box for name, box in boxes.items() if re.match(r"u_trace\W+u_trace\d\W+u_ram$", name)}
    if len(trace) != 2:
        faults.append(f"{len(trace)} trace macros placed, 2 expected")
    for name, box in sorted(trace.items()):
        if box[4] != "N":
            faults.append(f"{name} is {box[4]}, trace macros are R0 (N) with their pins west")
    bottom = min((box[1] for box in trace.values()), default=0.0)
    operations = {name: pin[1] for name, pin in pins.items() if name.startswith("ops_") and pin}
    for name, box in sorted(operations.items()):
        if box[3] > bottom + 1e-3:
            faults.append(f"{name} reaches y {box[3]:.3f} um, north of the trace stack's foot at {bottom:.3f} um")
    low = min((box[1] for box in operations.values()), default=0.0)
    high = max((box[3] for box in operations.values()), default=0.0)
    results.report("trace column", faults, f"{len(trace)} trace macros R0 with their pins west from y "
                   f"{bottom:.2f} um, {len(operations)} operation pins from y {low:.2f} to {high:.2f} um")


def clock_port(net, drivers, connections, port_nets):
    for _ in range(16):
        if net in port_nets:
            return port_nets[net]
        driver = drivers.get(net)
        if driver is None:
            return None
        instance, master = driver
        if master.startswith("ICG"):
            net = connections.get((instance, "CLK"))
        elif re.match(r"(BUF|HB|INV|CKINV)", master):
            net = connections.get((instance, "A"))
        else:
            return None
    return None


def reaches(net, source, drivers, connections):
    """Whether net is source, or is driven from it through buffers or pairs of
    inverters that repair added."""
    inverted = False
    for _ in range(16):
        if net is None:
            return False
        if net == source:
            return not inverted
        driver = drivers.get(net)
        if driver is None or not re.match(r"(BUF|HB|INV|CKINV)", driver[1]):
            return False
        if re.match(r"(INV|CKINV)", driver[1]):
            inverted = not inverted
        net = connections.get((driver[0], "A"))
    return False


def check_chains(results, placed, chain_file):
    _, _, components, _, connections, _ = placed
    faults = []
    if not chain_file.exists():
        results.report("chains", [f"{chain_file} is missing"])
        return
    chains = defaultdict(list)
    domains = defaultdict(set)
    for line in chain_file.read_text().splitlines():
        if line.startswith("#") or line.startswith("chain\t") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            faults.append(f"unreadable line in {chain_file.name}: {line}")
            continue
        chain, position, domain, instance = fields
        chains[int(chain)].append((int(position), instance.replace("\\", "")))
        domains[int(chain)].add(domain)

    # Clock of each flop, traced through gates and buffers to its port
    port_nets = {net: pin for (instance, pin), net in connections.items()
                 if instance == "PIN" and pin in DOMAINS}
    drivers = {}
    for (instance, pin), net in connections.items():
        if pin in ("GCLK", "Y") and instance in components:
            drivers[net] = (instance, components[instance][0])

    # Spare flops stand unconnected for metal-only changes and join no chain;
    # they are known by their name prefix
    flops = {name for name, (master, _) in components.items()
             if master.startswith("SDFH") and not name.startswith(SPARE_PREFIX)}
    plain = [name for name, (master, _) in components.items()
             if re.match(r"(DFF|DHL|DLL)", master)]
    if plain:
        faults.append(f"{len(plain)} registers are not scan flops, such as {plain[0]}")
    if sorted(chains) != list(range(CHAIN_COUNT)):
        faults.append(f"chains {sorted(chains)}, {CHAIN_COUNT} expected")

    seen = set()
    lengths = []
    for chain, members in sorted(chains.items()):
        members.sort()
        lengths.append(len(members))
        if len(members) > CHAIN_LIMIT:
            faults.append(f"chain {chain} has {len(members)} flops, over {CHAIN_LIMIT}")
        clocks = set()
        previous = connections.get(("PIN", f"scan_in[{chain}]"))
        for position, instance in members:
            if instance in seen:
                faults.append(f"{instance} is in two chains")
            seen.add(instance)
            if instance not in flops:
                faults.append(f"chain {chain} position {position}: {instance} is not a scan flop")
                continue
            clocks.add(clock_port(connections.get((instance, "CLK")), drivers, connections,
                                  port_nets))
            if previous is None or not reaches(connections.get((instance, "SI")), previous,
                                               drivers, connections):
                faults.append(f"chain {chain} position {position}: {instance} SI is not driven "
                              f"from the previous stage")
            previous = connections.get((instance, "QN"))
        if not reaches(connections.get(("PIN", f"scan_out[{chain}]")), previous, drivers,
                       connections):
            faults.append(f"scan_out[{chain}] is not driven from the last flop of chain {chain}")
        if len(clocks) != 1 or None in clocks or clocks != domains[chain]:
            faults.append(f"chain {chain} is clocked from {sorted(map(str, clocks))}, "
                          f"listed as {sorted(domains[chain])}")
    missing = flops - seen
    if missing:
        faults.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    detail = f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops"
    results.report("chains", faults, detail)


def check_layers(results, placed, limits_file="signoff/denc.limits.toml"):
    faults = []
    limits = tomllib.loads((ROOT / limits_file).read_text())
    limit = limits.get("routing", {}).get("top_layer")
    if limit != TOP_SIGNAL_LAYER:
        faults.append(f"the limits give top_layer {limit}, the targets {TOP_SIGNAL_LAYER}")
    settings = re.findall(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)",
                          (ROOT / "flow/rc.tcl").read_text())
    if not settings:
        faults.append("flow/rc.tcl sets no signal routing layers")
    for low, high in settings:
        if high != TOP_SIGNAL_LAYER:
            faults.append(f"flow/rc.tcl routes signals on {low} to {high}")
    _, _, _, pins, _, upper_wires = placed
    for port, pin in sorted(pins.items()):
        if pin and int(pin[0][1:]) > int(TOP_SIGNAL_LAYER[1:]):
            faults.append(f"pin {port} is on {pin[0]}")
    for net in upper_wires:
        faults.append(f"net {net} is routed above {TOP_SIGNAL_LAYER}")
    results.report("routing layers", faults, f"signals on M2 to {TOP_SIGNAL_LAYER}")


def check_kept(results, placed, reference_def):
    """Die and every signal pin as in an earlier layout, into which this one must drop."""
    if not Path(reference_def).exists():
        results.report("kept pins", [f"{reference_def} is missing"])
        return
    reference = read_def(reference_def)
    faults = []
    if placed[0] != reference[0]:
        faults.append(f"die {placed[0]}, {reference[0]} in {reference_def}")
    pins, kept = placed[3], reference[3]
    for name in sorted(set(pins) | set(kept)):
        if pins.get(name) != kept.get(name):
            faults.append(f"{name} is {pins.get(name)}, {kept.get(name)} in {reference_def}")
    results.report("kept pins", faults, f"die and {len(kept)} pins as in {reference_def}")


def describe(pin):
    layer, box = pin
    return f"{layer} ({', '.join(f'{value:.3f}' for value in box)})"


def check_kept_edges(results, placed, reference_def):
    """West and south pins as in an earlier layout, north pins at its x on this
    die's north edge, and the east pins in its order, for a die of another size."""
    if not Path(reference_def).exists():
        results.report("kept pins", [f"{reference_def} is missing"])
        results.report("east order", [f"{reference_def} is missing"])
        return
    reference = read_def(reference_def)
    die, pins = placed[0], placed[3]
    die_kept, kept = reference[0], reference[3]
    rise = die[3] - die_kept[3]
    faults = [f"{name} is not a port of {reference_def}" for name in sorted(set(pins) - set(kept))]
    counts = {"west": 0, "north": 0, "south": 0}
    east_kept = []
    for name, pin in sorted(kept.items()):
        if pin is None:
            faults.append(f"{name} has no placed pin in {reference_def}")
            continue
        layer, box = pin
        edge = edge_of(box, die_kept)
        if edge == "east":
            east_kept.append(((box[1] + box[3]) / 2, name))
            continue
        if edge not in counts:
            faults.append(f"{name} is inside the die in {reference_def}")
            continue
        counts[edge] += 1
        if edge == "north":
            box = (box[0], box[1] + rise, box[2], box[3] + rise)
        wanted = (layer, tuple(round(value, 4) for value in box))
        if name not in pins or pins[name] is None:
            faults.append(f"{name} has no placed pin")
        elif (pins[name][0], tuple(round(value, 4) for value in pins[name][1])) != wanted:
            faults.append(f"{name} is {describe(pins[name])}, {reference_def} gives {describe(wanted)}")
        elif edge_of(pins[name][1], die) != edge:
            faults.append(f"{name} is no longer on the {edge} edge")
    results.report("kept pins", faults, f"{counts['west']} west and {counts['south']} south pins as in "
                   f"{reference_def}, {counts['north']} north pins at its x on the north edge")

    east = sorted(((pin[1][1] + pin[1][3]) / 2, name) for name, pin in pins.items()
                  if pin and edge_of(pin[1], die) == "east")
    order = [name for _, name in east]
    order_kept = [name for _, name in sorted(east_kept)]
    faults = []
    for position, (name, name_kept) in enumerate(zip(order, order_kept)):
        if name != name_kept:
            faults.append(f"east pin {position} is {name}, {name_kept} in {reference_def}")
    if len(order) != len(order_kept):
        faults.append(f"{len(order)} east pins, {len(order_kept)} in {reference_def}")
    results.report("east order", faults, f"{len(order)} east pins in the order of {reference_def}")


def check_spares(results, placed, expected):
    """Spare cells, known by their prefix, all present after the stage."""
    spares = [name for name, (_, location) in placed[2].items() if name.startswith(SPARE_PREFIX)]
    faults = []
    if len(spares) != expected:
        faults.append(f"{len(spares)} spare cells, {expected} expected")
    loose = [name for name in spares if placed[2][name][1] is None]
    if loose:
        faults.append(f"{len(loose)} spare cells are not placed, such as {loose[0]}")
    results.report("spare cells", faults, f"{len(spares)} cells named {SPARE_PREFIX}*")


def check_spares_used(results, placed, used_file):
    """Spares that a metal-only change wired, and the rest still free: a used
    spare's output drives a net and none of its pins is on a tie net, and a
    free spare has every pin on a tie net and its output open."""
    used = set()
    for line in Path(used_file).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            used.add(line.split("\t")[1])
    connections = placed[4]
    by_cell = defaultdict(dict)
    for (instance, pin), net in connections.items():
        if instance.startswith(SPARE_PREFIX):
            by_cell[instance][pin] = net
    outputs = {"Y", "QN"}
    spares = [name for name in placed[2] if name.startswith(SPARE_PREFIX) and "_tie_" not in name]
    faults = []
    missing = sorted(used - set(spares))
    if missing:
        faults.append(f"used spares not in the layout: {', '.join(missing[:5])}")
    net_pins = defaultdict(int)
    for (_, _), net in connections.items():
        net_pins[net] += 1
    free = 0
    for name in sorted(spares):
        pins = by_cell.get(name, {})
        tied = [pin for pin, net in pins.items() if re.match(r"spare_\d+_low_", net)]
        driven = [pin for pin in pins if pin in outputs]
        if name in used:
            if not driven or any(net_pins[pins[pin]] < 2 for pin in driven):
                faults.append(f"used spare {name} drives nothing")
            if tied:
                faults.append(f"used spare {name} keeps {', '.join(sorted(tied))} on a tie")
        else:
            free += 1
            if driven:
                faults.append(f"free spare {name} drives {pins[driven[0]]}")
            if len(tied) != len(pins) or not pins:
                faults.append(f"free spare {name} has pins off its ties")
    results.report("spare use", faults, f"{len(used)} used ({', '.join(sorted(used))}), {free} free")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", default="build/denc", help="folder of the layout stages")
    parser.add_argument("--def", dest="placed", help="placed DEF (default RESULTS/place.def)")
    parser.add_argument("--floorplan", help="floorplan DEF (default RESULTS/floorplan.def)")
    parser.add_argument("--chains", help="chain list (default RESULTS/scan_chains.tsv)")
    parser.add_argument("--revision", choices=sorted(REVISIONS), default="a",
                        help="revision whose outline targets apply")
    parser.add_argument("--kept", help="DEF of an earlier layout whose die and pins must be kept; for "
                        "revisions C and D, whose west, north and south pins keep their places along their "
                        "edges and whose east pins keep their order")
    parser.add_argument("--spares", type=int, help="number of spare cells and their ties expected")
    parser.add_argument("--spares-used", help="spares that a metal-only change wired, one a line")
    args = parser.parse_args()

    results_dir = Path(args.results)
    placed_def = Path(args.placed or results_dir / "place.def")
    floorplan_def = Path(args.floorplan or results_dir / "floorplan.def")
    chain_file = Path(args.chains or results_dir / "scan_chains.tsv")
    platform = Path(os.environ.get("PLATFORM_DIR",
                                  Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                  / "platforms/asap7"))

    results = Results()
    missing = [str(p) for p in (placed_def, floorplan_def) if not p.exists()]
    if missing:
        results.report("inputs", [f"{path} is missing" for path in missing])
        print(f"{results.passed} passed, {results.failed} failed")
        return 1
    sizes = read_lef_sizes(sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_*.lef"))
                           + [platform / "lef" / f"{master}.lef" for master in MACRO_MASTERS])

    floorplan = read_def(floorplan_def)
    placed = read_def(placed_def)
    target = REVISIONS[args.revision]
    print(f"revision {args.revision.upper()}: {placed_def}")
    check_outline(results, floorplan, sizes, target)
    boxes = check_macros(results, placed, sizes, target.get("macros", 14))
    if target.get("parity"):
        check_parity_mouths(results, boxes)
    check_pins(results, placed, boxes, target["side_share"])
    if target.get("trace_column"):
        check_trace_column(results, placed, boxes, platform / "lef/fakeram7_256x32.lef")
    check_chains(results, placed, chain_file)
    check_layers(results, placed, target.get("limits", "signoff/denc.limits.toml"))
    if args.kept and args.revision in ("c", "d"):
        check_kept_edges(results, placed, args.kept)
    elif args.kept:
        check_kept(results, placed, args.kept)
    if args.spares is not None:
        check_spares(results, placed, args.spares)
    if args.spares_used:
        check_spares_used(results, placed, args.spares_used)

    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
