#!/usr/bin/env python3
"""Prove that each listed macro's clock gate, found from the macro's clock net, takes the macro's ce_in as its enable, with scan_en at 0."""

import argparse
import os
import re
import subprocess
import sys
import time

from flat_netlist import CONSTANTS, Netlist, describe_drivers, pin_directions, port_path
from macro_gate_points import read_points

CLOCK_PORT = "clk"
TEST_PORT = "scan_en"
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC", "fakeram")
SHOWN_CELLS = 8


def enable_cone(netlist, net):
    """The combinational cells behind a net, up to registers, macros, gates,
    ports and constants, and the nets that they read."""
    cells = set()
    nets = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in nets:
            continue
        nets.add(current)
        if current in CONSTANTS or netlist.input_port(current) or current not in netlist.drivers:
            continue
        name, _ = netlist.drivers[current]
        if netlist.master(name).startswith(SEQUENTIAL):
            continue
        cells.add(name)
        stack.extend(netlist.net(name, pin) for pin in netlist.inputs(name))
    return cells, nets


def path_cells(netlist, cone, source):
    """The cells of a cone that a source net reaches."""
    reached = []
    seen = set()
    stack = [source]
    while stack:
        current = stack.pop()
        for name, _ in netlist.loads.get(current, []):
            if name in cone and name not in seen:
                seen.add(name)
                reached.append(name)
                master = netlist.master(name)
                stack.extend(net for out, net in netlist.instances[name][1].items()
                             if netlist.directions[master].get(out) == "OUTPUT")
    shown = ", ".join(f"{name} ({netlist.master(name)})" for name in sorted(reached)[:SHOWN_CELLS])
    more = f" and {len(reached) - SHOWN_CELLS} more" if len(reached) > SHOWN_CELLS else ""
    return f"{len(reached)} cell{'s' if len(reached) != 1 else ''}: {shown}{more}"


def cells_between(netlist, enable, chip_enable):
    if enable == chip_enable:
        return "same net"
    enable_cells, enable_nets = enable_cone(netlist, enable)
    chip_cells, chip_nets = enable_cone(netlist, chip_enable)
    if enable in chip_nets:
        cells = path_cells(netlist, chip_cells, enable)
        return f"ce_in ({chip_enable}) is driven from ENA's net ({enable}) through {cells}"
    if chip_enable in enable_nets:
        cells = path_cells(netlist, enable_cells, chip_enable)
        return f"ENA ({enable}) is driven from ce_in's net ({chip_enable}) through {cells}"
    shared = len(enable_cells & chip_cells)
    return (f"no path between ENA ({enable}) and ce_in ({chip_enable}): {len(enable_cells)} cells behind ENA, "
            f"{len(chip_cells)} behind ce_in, {shared} shared")


def check_structure(netlist, macro, clock_pin):
    """Finds the gate on a macro's clock net and checks its place in the
    clock and scan nets. Returns the gate, or None, the faults found and the
    paths seen."""
    clock_net = netlist.net(macro, clock_pin)
    drivers = netlist.all_drivers.get(clock_net, [])
    if clock_net in CONSTANTS or netlist.input_port(clock_net) or len(drivers) != 1:
        return None, [f"the clock pin's net {clock_net} is {describe_drivers(netlist, clock_net)}"], []
    gate, pin = drivers[0]
    master = netlist.master(gate)
    if not master.startswith("ICG") or pin != "GCLK":
        return None, [f"the clock pin's net {clock_net} is driven by {gate}/{pin} ({master}), not a clock gate"], []

    faults = []
    seen = [f"{master} alone on the pin"]
    missing = [name for name in ("CLK", "ENA", "SE") if netlist.net(gate, name) is None]
    if missing:
        faults.append(f"the gate's {', '.join(missing)} not connected")
    loads = netlist.loads.get(clock_net, [])
    if loads != [(macro, clock_pin)] or netlist.port(clock_net):
        shown = ", ".join("/".join(load) for load in loads[:4])
        faults.append(f"the gate's output reaches {len(loads)} pins ({shown}), not the macro's clock pin alone")
    for gate_pin, port in (("CLK", CLOCK_PORT), ("SE", TEST_PORT)):
        net = netlist.net(gate, gate_pin)
        if net is None:
            continue
        passed, how = port_path(netlist, net, port)
        if passed is None:
            faults.append(f"{gate_pin} {how}")
        else:
            seen.append(f"{gate_pin} from {how}")
    return gate, faults, seen


def write_proof_copy(netlist, probes, path):
    # Tap, fill and decap cells have no signal pins and no Liberty view, so
    # they are dropped from the copy
    pieces = []
    start = 0
    for _, connections, (begin, end) in sorted(netlist.instances.values(), key=lambda instance: instance[2]):
        if not connections:
            pieces.append(netlist.text[start:begin])
            start = end
    pieces.append(netlist.text[start:netlist.end])
    lines = []
    for index, (chip_enable, enable) in enumerate(probes):
        lines.append(f" wire gate_proof_ce_{index};\n wire gate_proof_ena_{index};\n")
        lines.append(f" assign gate_proof_ce_{index} = {chip_enable} ;\n")
        lines.append(f" assign gate_proof_ena_{index} = {enable} ;\n")
    with open(path, "w") as copy:
        copy.write("".join(pieces) + "".join(lines) + netlist.text[netlist.end:])


def write_script(path, copy, top, cells, boxes, count, timeout):
    with open(path, "w") as script:
        for library in boxes:
            script.write(f"read_liberty -lib {library}\n")
        for library in cells:
            script.write(f"read_liberty {library}\n")
        script.write(f"read_verilog {copy}\n")
        script.write(f"hierarchy -check -top {top}\n")
        script.write("flatten\n")

        # One selection holds every probe's cone: a cell of another cone
        # only computes its output from free inputs, so it constrains none
        script.write("select -set cones w:gate_proof_* %cie*\n")
        for index in range(count):
            ce = f"gate_proof_ce_{index}"
            ena = f"gate_proof_ena_{index}"
            script.write(f"log GATE_PROOF_BEGIN {index}\n")
            script.write(f"sat -timeout {timeout} -set {TEST_PORT} 0 -set {ce} 1 @cones\n")
            script.write(f"sat -timeout {timeout} -set {TEST_PORT} 0 -set {ce} 0 @cones\n")
            script.write(f"sat -timeout {timeout} -set {TEST_PORT} 0 -prove {ena} {ce} -show {ce},{ena} @cones\n")
            script.write(f"log GATE_PROOF_END {index}\n")


def read_results(log_path, count):
    with open(log_path) as log:
        text = log.read()
    results = {}
    for index in range(count):
        block = re.search(r"^GATE_PROOF_BEGIN %d$(.*?)^GATE_PROOF_END %d$" % (index, index), text, re.M | re.S)
        if not block:
            results[index] = ("UNDECIDED", "no result in the log")
            continue
        body = block.group(1)
        reach = re.findall(r"^SAT solving finished - (no model found|model found)", body, re.M)
        proof = re.findall(r"^SAT proof finished - (no model found: SUCCESS!|model found: FAIL!)", body, re.M)
        cells = re.findall(r"^Imported (\d+) cells to SAT database", body, re.M)
        if len(reach) != 2 or len(proof) != 1 or len(cells) != 3:
            results[index] = ("UNDECIDED", "the solver's result could not be read")
        elif reach[0] == "no model found":
            results[index] = ("FAIL", "ce_in is never high with scan_en at 0, so the proof says nothing")
        elif reach[1] == "no model found":
            results[index] = ("FAIL", "ce_in is never low with scan_en at 0, so the gate never stops the clock")
        elif proof[0].endswith("SUCCESS!"):
            results[index] = ("PASS", "ENA equals ce_in, and ce_in takes both values")
        else:
            found = body[body.index("SAT proof finished - model found"):]
            values = [re.search(r"^\s+\\gate_proof_%s_%d\s+(\d+)\s" % (name, index), found, re.M)
                      for name in ("ce", "ena")]
            if None in values:
                results[index] = ("UNDECIDED", "the counterexample could not be read")
            else:
                chip_enable, enable = (value.group(1) for value in values)
                results[index] = ("FAIL", f"ENA can differ from ce_in, as with ce_in {chip_enable} "
                                  f"and ENA {enable} in the log's counterexample")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--points", required=True,
                        help="the left-out list, a macro clock pin and its gate a line; the gate's name is not used")
    parser.add_argument("--top", default="denc")
    parser.add_argument("--platform", required=True, help="the kit's platform folder, for pin directions")
    parser.add_argument("--cells", nargs="+", required=True, help="Liberty files read with their functions")
    parser.add_argument("--boxes", nargs="+", required=True,
                        help="Liberty files of registers, gates and macros, read as boxes")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each solver call")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    points = read_points(args.points)
    netlist = Netlist(args.netlist, args.top, pin_directions(args.platform))

    # Gate of each macro, from its clock net
    rows = []
    probes = []
    for macro, clock_pin, _ in points:
        row = {"macro": macro, "gate": "-", "ce": "-", "ena": "-", "between": "-"}
        rows.append(row)
        if macro not in netlist.instances or netlist.net(macro, clock_pin) is None \
                or netlist.net(macro, "ce_in") is None:
            row["structure"] = ("FAIL", f"the macro or its {clock_pin} or ce_in pin is not in the netlist")
            row["equality"] = ("FAIL", "not run, no macro")
            continue
        gate, faults, seen = check_structure(netlist, macro, clock_pin)
        row["structure"] = ("FAIL", ", ".join(faults)) if faults else ("PASS", ", ".join(seen))
        if gate is None:
            row["equality"] = ("FAIL", "not run, no clock gate on the clock pin")
            continue
        row["gate"] = gate
        row["ce"] = netlist.net(macro, "ce_in")
        row["ena"] = netlist.net(gate, "ENA")
        if row["ena"] is None:
            row["equality"] = ("FAIL", "not run, ENA is not connected")
            continue
        row["between"] = cells_between(netlist, row["ena"], row["ce"])
        row["probe"] = len(probes)
        probes.append((row["ce"], row["ena"]))

    # Every macro of the netlist must be listed, or its gate goes unchecked
    listed = {macro for macro, _, _ in points}
    for name, (master, _, _) in sorted(netlist.instances.items()):
        if master.startswith("fakeram") and name not in listed:
            rows.append({"macro": name, "gate": "-", "ce": "-", "ena": "-", "between": "-",
                         "structure": ("FAIL", f"a {master} that the list lacks"),
                         "equality": ("FAIL", "not run, the macro is not listed")})

    # Proof
    # Registers, gates and macros are read as boxes, so their outputs are free
    # like the input ports, and the proof holds in every state
    copy = os.path.join(args.work, "proof.v")
    script = os.path.join(args.work, "proof.ys")
    log = os.path.join(args.work, "proof.log")
    write_proof_copy(netlist, probes, copy)
    write_script(script, copy, args.top, args.cells, args.boxes, len(probes), args.timeout)
    start = time.monotonic()
    run = subprocess.run(["yosys", "-q", "-l", log, script],
                         stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    seconds = time.monotonic() - start
    if run.returncode != 0:
        errors = [line for line in open(log) if "ERROR" in line] if os.path.exists(log) else []
        reason = (errors[-1].strip() if errors else run.stderr.strip()[-300:]) or f"exit {run.returncode}"
        results = {index: ("UNDECIDED", f"Yosys failed: {reason}") for index in range(len(probes))}
    else:
        results = read_results(log, len(probes))
    for row in rows:
        if "probe" in row:
            row["equality"] = results[row["probe"]]

    # Report
    for row in rows:
        row["result"] = "PASS" if row["equality"][0] == row["structure"][0] == "PASS" else "FAIL"
    failed = [row for row in rows if row["result"] != "PASS"]
    with open(args.report, "w") as report:
        report.write(f"# Macro clock gates of {args.netlist}, each found from its macro's clock net\n")
        report.write(f"# Equality: ENA equals ce_in with {TEST_PORT} at 0, a combinational proof in which every "
                     "register output, macro output and input port is free.\n")
        report.write(f"# Structure: exactly one driver on the clock pin, a clock gate whose output reaches that "
                     f"pin alone, CLK from {CLOCK_PORT} and SE from {TEST_PORT} through buffers and an even "
                     "number of inverters.\n")
        report.write("result\tmacro\tgate\tequality\tstructure\tce_in net\tENA net\tbetween\tnotes\n")
        for row in rows:
            fields = (row["result"], row["macro"], row["gate"], row["equality"][0], row["structure"][0],
                      row["ce"], row["ena"], row["between"], f"{row['equality'][1]}; {row['structure'][1]}")
            report.write("\t".join(fields) + "\n")
        report.write(f"# {len(rows) - len(failed)} of {len(rows)} macros pass, Yosys run {seconds:.1f} s\n")
    for row in rows:
        (equality, equality_note), (structure, structure_note) = row["equality"], row["structure"]
        print(f"{row['result']} {row['macro']}: equality {equality} ({equality_note}); "
              f"structure {structure} ({structure_note}); gate {row['gate']}; ENA and ce_in: {row['between']}")
    print(f"gate proof: {len(rows) - len(failed)} of {len(rows)} macros pass ({seconds:.1f} s)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
