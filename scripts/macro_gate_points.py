#!/usr/bin/env python3
"""Check the listed macro clock gates of a netlist and write its copy for the proof against the ungated release."""

import argparse
import sys

from flat_netlist import Netlist, pin_directions, port_path, trace_forward

CLOCK_PORT = "clk"


def read_points(path):
    points = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2 or "/" not in words[0]:
                sys.exit(f"{path}:{number}: expected a macro clock pin and its gate, read: {line.strip()}")
            macro, pin = words[0].rsplit("/", 1)
            points.append((macro, pin, words[1]))
    if not points:
        sys.exit(f"{path}: no points listed")
    return points


def check_golden(netlist, points, results):
    for macro, pin, gate in points:
        if macro not in netlist.instances or netlist.net(macro, pin) is None:
            results.append(("FAIL", macro, pin, gate, "the macro clock pin is not in the netlist"))
            continue
        if gate in netlist.instances:
            results.append(("FAIL", macro, pin, gate, "the gate is already in the ungated netlist"))
            continue
        passed, how = port_path(netlist, netlist.net(macro, pin), CLOCK_PORT)
        results.append(("ok" if passed is not None else "FAIL", macro, pin, gate, f"clock pin on {how}"))
    return []


def check_candidate(netlist, points, results):
    edits = []
    for macro, pin, gate in points:
        if macro not in netlist.instances or netlist.net(macro, pin) is None:
            results.append(("FAIL", macro, pin, gate, "the macro clock pin is not in the netlist"))
            continue
        if gate not in netlist.instances:
            results.append(("FAIL", macro, pin, gate, "the gate is not in the netlist"))
            continue
        master = netlist.master(gate)
        if not master.startswith("ICG"):
            results.append(("FAIL", macro, pin, gate, f"the gate is a {master}, not a clock gate"))
            continue
        gated = netlist.net(gate, "GCLK")
        clock = netlist.net(gate, "CLK")
        reached, buffers = trace_forward(netlist, gated)
        if reached != [(macro, pin)]:
            shown = ", ".join("/".join(load) for load in reached[:4])
            results.append(("FAIL", macro, pin, gate,
                            f"the gate's output reaches {len(reached)} pins ({shown}), not the macro clock pin alone"))
            continue
        passed, how = port_path(netlist, clock, CLOCK_PORT)
        if passed is None:
            results.append(("FAIL", macro, pin, gate, f"the gate's clock input {how}"))
            continue
        results.append(("ok", macro, pin, gate, f"gate drives the pin through {len(buffers)} buffers, "
                        f"its clock input on {how}; gate replaced by a connection"))
        edits.append((netlist.instances[gate][2], gated, clock))
    return edits


def write_copy(netlist, edits, path):
    # Each gate becomes a connection from its clock input to its output, so
    # the macro's clock pin is still compared, as an open gate would drive it
    text = netlist.text
    pieces = []
    start = 0
    for (begin, end), _, _ in sorted(edits):
        pieces.append(text[start:begin])
        start = end
    pieces.append(text[start:netlist.end])
    for _, gated, clock in edits:
        pieces.append(f" assign {gated} = {clock} ;\n")
    pieces.append(text[netlist.end:])
    with open(path, "w") as copy:
        copy.write("".join(pieces))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--points", required=True, help="the left-out list, a macro clock pin and its gate a line")
    parser.add_argument("--role", required=True, choices=("golden", "candidate"),
                        help="golden: the ungated netlist, copied as it is; candidate: the gated one")
    parser.add_argument("--top", default="denc")
    parser.add_argument("--platform", required=True, help="the kit's platform folder, for pin directions")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    points = read_points(args.points)
    netlist = Netlist(args.netlist, args.top, pin_directions(args.platform))
    results = []
    if args.role == "golden":
        edits = check_golden(netlist, points, results)
    else:
        edits = check_candidate(netlist, points, results)

    failed = [result for result in results if result[0] == "FAIL"]
    with open(args.report, "w") as report:
        report.write(f"# Left-out points in {args.role} {args.netlist}, from {args.points}\n")
        report.write("result\tclock pin\tgate\tfound\n")
        for status, macro, pin, gate, note in results:
            report.write(f"{status}\t{macro}/{pin}\t{gate}\t{note}\n")
    for status, macro, pin, gate, note in failed:
        print(f"FAIL {args.role} {macro}/{pin} ({gate}): {note}")
    if failed:
        sys.exit(f"left-out points: {len(failed)} of {len(points)} not found as listed in the {args.role} netlist")

    write_copy(netlist, edits, args.copy)
    print(f"left-out points: {len(points)} macro clock pins and their gates found in the {args.role} netlist"
          + (f", {len(edits)} gates replaced by connections" if edits else ""))


if __name__ == "__main__":
    main()
