#!/usr/bin/env python3
"""Holds a revision's hand-off views to its layout and constraints: abstract pins and timing arcs."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

from check_revb_pins import Results, edge_of, transform

# Cells through which a net stays constant or unread, by the kit's names
REPEATER = re.compile(r"^(BUFx|HB\dx|INVx)")
TIE = re.compile(r"^TIE(HI|LO)x")
VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read_def(path):
    """Units, die and pins of a DEF: ({signal: shapes}, {supply: shapes}), shapes in database units."""
    units = die = None
    signals, supplies = {}, {}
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
                raise ValueError(f"unreadable pin in {path}: {pin.strip()[:60]}")
            shapes = []
            for port_text in re.split(r"\+ PORT", pin)[1:] or [pin]:
                placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port_text)
                if not placed:
                    continue
                for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                              port_text):
                    shapes.append((layer, transform([int(v) for v in box], int(placed.group(1)),
                                                    int(placed.group(2)), placed.group(3))))
            port = name.group(1).replace("\\", "")
            supply = "USE POWER" in pin or "USE GROUND" in pin
            (supplies if supply else signals)[port] = sorted(shapes)
    if units is None or die is None or record is None:
        raise ValueError(f"no units, die area or PINS section in {path}")
    return units, die, signals, supplies


def read_lef(path, units, origin):
    """The block of an abstract: name, size, and each pin's direction, use and shapes in database units."""
    macro = size = pin = layer = None
    in_obs = False
    pins = {}
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO" and macro is None:
                macro = words[1]
            elif macro is None:
                continue
            elif key == "SIZE":
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif key == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif key == "OBS":
                in_obs = True
            elif key == "DIRECTION" and pin:
                pins[pin]["direction"] = words[1]
            elif key == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key in ("RECT", "POLYGON") and pin and not in_obs:
                if key == "POLYGON":
                    raise ValueError(f"{path}: pin {pin} has a polygon")
                x1, y1, x2, y2 = (round(float(value) * units) for value in words[-4:])
                pins[pin]["shapes"].append((layer, (x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])))
            elif key == "END":
                if len(words) > 1 and words[1] == pin:
                    pin = None
                elif len(words) > 1 and words[1] == macro:
                    break
                elif in_obs and pin is None:
                    in_obs = False
    if macro is None or size is None:
        raise ValueError(f"no block with a size in {path}")
    for entry in pins.values():
        entry["shapes"].sort()
    return macro, size, pins


def braces(text):
    """Position of the closing brace of every opening brace."""
    closing, stack = {}, []
    for match in re.finditer(r"[{}]", text):
        if match.group() == "{":
            stack.append(match.start())
        elif stack:
            closing[stack.pop()] = match.start()
    return closing


def read_liberty(path, cell):
    """Direction, clock flag and timing groups (type, related pin) of every pin of one cell."""
    text = Path(path).read_text()
    closing = braces(text)
    found = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text)
    if not found:
        raise ValueError(f"no cell {cell} in {path}")
    start, end = found.end() - 1, closing[found.end() - 1]
    buses = []
    for bus in re.finditer(r"\bbus\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text[start:end]):
        open_at = start + bus.end() - 1
        direction = re.search(r"^\s*direction\s*:\s*(\w+)", text[open_at:closing[open_at]], re.M)
        buses.append((open_at, closing[open_at], direction.group(1) if direction else None))
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text[start:end]):
        open_at = start + match.end() - 1
        body = text[open_at + 1:closing[open_at]]
        groups = []
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            group = body[timing.end():closing[open_at + 1 + timing.end() - 1] - open_at - 1]
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", group)
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)", group)
            groups.append((kind.group(1) if kind else "combinational", related.group(1).strip() if related else None))
        direction = re.search(r"^\s*direction\s*:\s*(\w+)", body, re.M)
        if direction:
            direction = direction.group(1)
        else:
            direction = next((bus[2] for bus in buses if bus[0] < open_at < bus[1]), None)
        pins[match.group(1)] = {
            "direction": direction,
            "clock": re.search(r"^\s*clock\s*:\s*true", body, re.M) is not None,
            "timing": groups,
        }
    return pins


def read_netlist(path):
    """Ports, instances {name: (cell, {pin: net})}, loads {net: [(instance, pin)]} and assigns of one module."""
    text = Path(path).read_text()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in (part.strip() for part in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    instances, nets = {}, {}
    for cell, instance, body in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text,
                                           re.M | re.S):
        if cell in VERILOG_WORDS:
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if net:
                pins[pin] = net.replace("\\", "")
                nets.setdefault(pins[pin], []).append((instance, pin))
        instances[instance] = (cell, pins)
    assigned = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M))
    return ports, instances, nets, assigned


def unread(net, netlist, driver=None):
    """No cell reads the net, other than repeaters whose output no cell reads."""
    _, instances, nets, _ = netlist
    for instance, pin in nets.get(net, []):
        if instance == driver:
            continue
        cell, pins = instances[instance]
        if REPEATER.match(cell) and pin == "A" and "Y" in pins and unread(pins["Y"], netlist, instance):
            continue
        return False
    return True


def constant(net, netlist, depth=0):
    """The net is driven by a tie cell, through repeaters or assigns."""
    _, instances, nets, assigned = netlist
    if depth > 20:
        return False
    if net in assigned:
        source = assigned[net]
        return bool(re.fullmatch(r"1'b[01]", source)) or constant(source, netlist, depth + 1)
    for instance, pin in nets.get(net, []):
        cell, pins = instances[instance]
        if TIE.match(cell) and pin in ("H", "L"):
            return True
        if REPEATER.match(cell) and pin == "Y" and "A" in pins:
            return constant(pins["A"], netlist, depth + 1)
    return False


def read_sdc(path, ports):
    """Clock ports and the ports held by case analysis, {port: value}, of a constraints file."""
    text = "\n".join("" if line.lstrip().startswith("#") else line for line in Path(path).read_text().splitlines())
    clocks = {}
    for name, patterns in re.findall(r"create_clock\s[^\n]*?-name\s+(\S+)[^\n]*?\[get_ports\s+\{?([^\]}]+)\}?\]", text):
        for pattern in patterns.split():
            for port in fnmatch.filter(ports, pattern):
                clocks[port] = name
    held = {}
    for value, patterns in re.findall(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]}]+)\}?\]", text):
        for pattern in patterns.split():
            for port in fnmatch.filter(ports, pattern):
                held[port] = value
    return clocks, held


def ranges(ports):
    """Port bits joined into bus ranges: lite_wdata[31:8]."""
    buses = {}
    for port in ports:
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        base, index = (match.group(1), int(match.group(2))) if match else (port, None)
        buses.setdefault(base, []).append(index)
    words = []
    for base in sorted(buses):
        indices = sorted(index for index in buses[base] if index is not None)
        if None in buses[base]:
            words.append(base)
        runs = []
        for index in indices:
            if runs and index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        for low, high in runs:
            words.append(f"{base}[{high}:{low}]" if high > low else f"{base}[{low}]")
    return ", ".join(words)


def microns(value, units):
    return f"{value / units:.3f}"


def describe(shapes, units):
    return ", ".join(f"{layer} ({' '.join(microns(v, units) for v in box)})" for layer, box in shapes) or "no shape"


def check_outline(results, layout, abstract):
    units, die = layout[0], layout[1]
    macro, size = abstract[0], abstract[1]
    width, height = die[2] - die[0], die[3] - die[1]
    faults = []
    if macro != "denc":
        faults.append(f"the abstract's block is {macro}, not denc")
    if size != (width, height):
        faults.append(f"the abstract is {microns(size[0], units)} x {microns(size[1], units)} um, "
                      f"the layout's die {microns(width, units)} x {microns(height, units)} um")
    results.report("outline", faults, f"block {macro}, {microns(size[0], units)} x {microns(size[1], units)} um, "
                   f"as the layout's die")


def check_signal_pins(results, layout, abstract):
    units, die, signals = layout[0], layout[1], layout[2]
    pins = {name: entry for name, entry in abstract[2].items() if entry["use"] not in ("POWER", "GROUND")}
    faults = []
    for name in sorted(set(signals) - set(pins)):
        faults.append(f"{name} is missing from the abstract")
    for name in sorted(set(pins) - set(signals)):
        faults.append(f"{name} is in the abstract but not a pin of the layout")
    edges = {}
    for name in sorted(set(signals) & set(pins)):
        shapes = pins[name]["shapes"]
        if not shapes:
            faults.append(f"{name} has no shape in the abstract")
        elif shapes != signals[name]:
            faults.append(f"{name} is {describe(shapes, units)}, the layout has {describe(signals[name], units)}")
        else:
            edge = edge_of(shapes[0][1], die)
            edges[edge] = edges.get(edge, 0) + 1
    detail = ", ".join(f"{count} {edge}" for edge, count in sorted(edges.items()))
    results.report("signal pins", faults, f"{len(pins)} pins ({detail}), each equal to the layout's "
                   f"in name, layer and rectangle")
    return pins


def check_supply_pins(results, layout, abstract):
    units, supplies = layout[0], layout[3]
    pins = {name: entry for name, entry in abstract[2].items() if entry["use"] in ("POWER", "GROUND")}
    faults = []
    uses = {name: entry["use"] for name, entry in pins.items()}
    if uses != {"VDD": "POWER", "VSS": "GROUND"}:
        faults.append(f"the abstract's supplies are {uses or 'none'}, not VDD (POWER) and VSS (GROUND)")
    counts = []
    for name, entry in sorted(pins.items()):
        layers = sorted({layer for layer, _ in entry["shapes"]})
        if layers != ["M9"]:
            faults.append(f"{name} is on {', '.join(layers) or 'no layer'}, not M9 alone")
        if entry["shapes"] != supplies.get(name):
            faults.append(f"{name} has {len(entry['shapes'])} shapes, which differ from the layout's "
                          f"{len(supplies.get(name, []))} {name} pin shapes")
        counts.append(f"{name} {len(entry['shapes'])} straps")
    results.report("supply pins", faults, f"{' and '.join(counts)} on M9, as the layout's supply pins")


def check_model(results, corner, path, pins, clocks, excused, untimed):
    try:
        model = read_liberty(path, "denc")
    except (OSError, ValueError) as error:
        results.report(f"model {corner}", [str(error)])
        return
    faults = []
    for name in sorted(set(pins) - set(model)):
        faults.append(f"{name} is missing from the model")
    for name in sorted(set(model) - set(pins)):
        faults.append(f"{name} is in the model but not in the abstract")
    counts = {"inputs with setup and hold": 0, "clocks": 0, "outputs with clock to output": 0}
    for name in sorted(set(pins) & set(model)):
        entry = model[name]
        direction = (entry["direction"] or "").upper()
        if direction != (pins[name]["direction"] or "").upper():
            faults.append(f"{name} is {entry['direction']} in the model, {pins[name]['direction']} in the abstract")
            continue
        arcs = {kind for kind, related in entry["timing"] if related in clocks}
        if name in clocks:
            if not entry["clock"]:
                faults.append(f"{name} is a clock of the constraints but not of the model")
            else:
                counts["clocks"] += 1
            continue
        if direction == "INPUT":
            setup = any(kind.startswith("setup_") for kind in arcs)
            hold = any(kind.startswith("hold_") for kind in arcs)
            if setup and hold:
                counts["inputs with setup and hold"] += 1
                continue
            missing = "setup or hold arc" if not (setup or hold) else ("hold arc" if setup else "setup arc")
        else:
            if arcs & {"rising_edge", "falling_edge"}:
                counts["outputs with clock to output"] += 1
                continue
            missing = "clock-to-output arc"
        if name in excused and not arcs:
            untimed.setdefault(excused[name], set()).add(name)
        else:
            faults.append(f"{name} has no {missing}")
    detail = ", ".join(f"{count} {kind}" for kind, count in counts.items())
    results.report(f"model {corner}", faults, f"{len(model)} pins: {detail}")


def check_east_table(results, path, pins, layout):
    units, die = layout[0], layout[1]
    rows = sorted(((shapes[0][1][1] + shapes[0][1][3]) / 2, name, shapes[0])
                  for name, shapes in ((name, entry["shapes"]) for name, entry in pins.items())
                  if shapes and edge_of(shapes[0][1], die) == "east")
    faults = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        results.report("east pin file", [str(error)])
        return
    listed = [line.split("\t") for line in lines if line and not line.startswith("#") and not line.startswith("pin\t")]
    if len(listed) != len(rows):
        faults.append(f"{Path(path).name} lists {len(listed)} pins, the abstract has {len(rows)} on the east edge")
    for order, (fields, (_, name, (layer, box))) in enumerate(zip(listed, rows)):
        wanted = [name, str(order), layer, microns((box[0] + box[2]) / 2, units), microns((box[1] + box[3]) / 2, units)]
        if fields[:5] != wanted:
            faults.append(f"row {order} is {' '.join(fields)}, the abstract has {' '.join(wanted)}")
    results.report("east pin file", faults, f"{Path(path).name} lists the abstract's {len(rows)} east pins "
                   f"from south to north")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the abstract")
    parser.add_argument("--def", dest="layout", required=True, help="the final layout's DEF")
    parser.add_argument("--netlist", required=True, help="the final netlist")
    parser.add_argument("--sdc", required=True, help="the functional constraints that the models were written from")
    parser.add_argument("--liberty", nargs="+", required=True, metavar="CORNER=FILE", help="the timing models")
    parser.add_argument("--east-pins", help="the east pin order for the top level")
    args = parser.parse_args()

    results = Results()
    try:
        layout = read_def(args.layout)
        abstract = read_lef(args.lef, layout[0], layout[1][:2])
        netlist = read_netlist(args.netlist)
        clocks, held = read_sdc(args.sdc, list(netlist[0]))
    except (OSError, ValueError) as error:
        results.report("inputs", [str(error)])
        print(f"{results.passed} passed, {results.failed} failed")
        return 1
    faults = [] if clocks else [f"{args.sdc} defines no clock on a port"]
    results.report("inputs", faults, f"{args.lef}, {args.layout}, {args.netlist} and {args.sdc} read")

    check_outline(results, layout, abstract)
    pins = check_signal_pins(results, layout, abstract)
    check_supply_pins(results, layout, abstract)

    # Reasons for a port without arcs
    excused = {}
    for port, direction in netlist[0].items():
        if port in held:
            excused[port] = f"held at {held[port]} by set_case_analysis in {Path(args.sdc).name}"
        elif direction == "input" and unread(port, netlist):
            excused[port] = "read by no cell of the netlist"
        elif direction == "output" and constant(port, netlist):
            excused[port] = "driven by a tie cell"

    untimed = {}
    for entry in args.liberty:
        corner, _, path = entry.partition("=")
        check_model(results, corner, path, pins, clocks, excused, untimed)
    if args.east_pins:
        check_east_table(results, args.east_pins, pins, layout)

    for reason, names in sorted(untimed.items()):
        print(f"untimed {ranges(names)}: {reason}")
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
