#!/usr/bin/env python3
"""Write the copies of release 3.1's and revision D's netlists for their register-by-register proof."""

import argparse
import re
import sys

from flat_netlist import Netlist, pin_directions, trace_forward

SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ASYNC", "ICG")
SIDES = ("both", "candidate")


def base_name(instance):
    return instance.split("$", 1)[0]


def expand(name):
    """Every name that a pattern with [n] or [high:low] groups stands for."""
    match = re.search(r"\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    high, low = int(match.group(1)), int(match.group(2))
    step = -1 if high >= low else 1
    names = []
    for bit in range(high, low + step, step):
        names.extend(expand(name[:match.start()] + f"[{bit}]" + name[match.end():]))
    return names


def bit_range(text):
    if ":" in text:
        high, low = (int(value) for value in text.split(":"))
        return list(range(high, low - 1, -1))
    return [int(text)]


def read_list(path, kinds):
    """Lines of a point list: a kind, its words, and a comment that gives the reason."""
    entries = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            kind, arguments = words[0], words[1:]
            if kind not in kinds or len(arguments) != kinds[kind]:
                sys.exit(f"{path}:{number}: expected one of {', '.join(sorted(kinds))} with its words, "
                         f"read: {line.strip()}")
            entries.append((f"{path}:{number}", kind, arguments))
    if not entries:
        sys.exit(f"{path}: nothing listed")
    return entries


class Copy:
    """A netlist and the edits that make its copy: instances removed or
    rewritten, nets driven by assignments, and new input ports."""

    def __init__(self, path, role, directions):
        self.role = role
        self.netlist = Netlist(path, "denc", directions)
        self.registers = {}
        for name, (master, _, _) in self.netlist.instances.items():
            if master.startswith(SEQUENTIAL):
                self.registers.setdefault(base_name(name), []).append(name)
        self.removed = set()
        self.rewritten = {}
        self.edited = {}
        self.assigns = []
        self.inputs = []

    def direction(self, name, pin):
        # The macros' views name each bit of a bus pin
        directions = self.netlist.directions[self.netlist.master(name)]
        return directions.get(pin) or directions.get(f"{pin}[0]")

    def outputs(self, name):
        return [(pin, net) for pin, net in self.netlist.instances[name][1].items()
                if self.direction(name, pin) == "OUTPUT"]

    def drive(self, pin, net, value):
        # A register's inverted output (QN) carries the complement of its state
        if net.startswith("{"):
            sys.exit(f"{self.role}: a register output connected to a bus, {net}")
        inverted = pin.endswith("N")
        if value in ("0", "1"):
            constant = int(value) ^ inverted
            self.assigns.append(f" assign {net} = 1'b{constant} ;")
        else:
            self.assigns.append(f" assign {net} = {'~' if inverted else ''}{value} ;")

    def remove_register(self, name, value):
        for instance in self.registers.pop(name):
            self.removed.add(instance)
            for pin, net in self.outputs(instance):
                self.drive(pin, net, value)

    def free_input(self, name):
        port = "left_out_" + re.sub(r"\W", "_", name)
        if port not in self.inputs:
            self.inputs.append(port)
        return port

    def connection_bits(self, instance, pin):
        net = self.netlist.net(instance, pin)
        if net is None:
            return None
        if net.startswith("{"):
            return [bit.strip() for bit in net.strip("{}").split(",")][::-1]
        return [net]

    def edit(self, macro):
        """The master and pin connections of a macro, to be changed in place."""
        if macro not in self.edited:
            master, connections, _ = self.netlist.instances[macro]
            self.edited[macro] = [master, {pin: self.connection_bits(macro, pin) for pin in connections}]
        return self.edited[macro]

    def write(self, path):
        for macro, (master, pins) in self.edited.items():
            self.rewritten[macro] = instance_text(master, macro, pins.items())
        netlist = self.netlist
        text = netlist.text
        header = re.search(r"\bmodule\s+\\?denc\s*\((.*?)\);", text, re.S)
        spans = sorted((netlist.instances[name][2], name) for name in self.removed | set(self.rewritten))
        pieces = [text[:header.start(1)], header.group(1)]
        pieces.extend(f", {port}" for port in self.inputs)
        pieces.append(");")
        pieces.extend(f"\n input {port};" for port in self.inputs)
        start = header.end()
        for (begin, end), name in spans:
            pieces.append(text[start:begin])
            if name in self.rewritten:
                pieces.append(self.rewritten[name])
            start = end
        pieces.append(text[start:netlist.end])
        pieces.append("\n".join(self.assigns) + "\n")
        pieces.append(text[netlist.end:])
        with open(path, "w") as copy:
            copy.write("".join(pieces))


def instance_text(master, name, connections):
    pins = []
    for pin, bits in connections:
        if len(bits) == 1:
            pins.append(f".{pin}({bits[0]})")
        else:
            pins.append(f".{pin}({{{', '.join(reversed(bits))}}})")
    return f" {master} \\{name} ({', '.join(pins)});"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--golden", required=True, help="release 3.1's netlist")
    parser.add_argument("--candidate", required=True, help="revision D's netlist")
    parser.add_argument("--left-out", required=True)
    parser.add_argument("--held", required=True)
    parser.add_argument("--map", required=True, help="release 3.1's registers under revision D's names")
    parser.add_argument("--platform", required=True, help="the kit's platform folder, for pin directions")
    parser.add_argument("--golden-copy", required=True)
    parser.add_argument("--candidate-copy", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = pin_directions(args.platform)
    golden = Copy(args.golden, "golden", directions)
    candidate = Copy(args.candidate, "candidate", directions)
    copies = {"golden": golden, "candidate": candidate}
    faults = []
    rows = []

    def fail(where, text):
        faults.append(f"{where}: {text}")

    # Registers that move because a vector grew: the golden copy takes the
    # candidate's names
    renames = {}
    for where, _, (old, new) in read_list(args.map, {"rename": 2}):
        olds, news = expand(old), expand(new)
        if len(olds) != len(news):
            fail(where, f"{old} has {len(olds)} bits and {new} {len(news)}")
            continue
        for golden_name, candidate_name in zip(olds, news):
            if golden_name not in golden.registers:
                fail(where, f"no register {golden_name} in the golden netlist")
            elif candidate_name not in candidate.registers:
                fail(where, f"no register {candidate_name} in the candidate netlist")
            elif golden_name in renames:
                fail(where, f"{golden_name} is renamed twice")
            else:
                renames[golden_name] = candidate_name
    if len(set(renames.values())) != len(renames):
        faults.append(f"{args.map}: two registers take one name")
    moved = {}
    for golden_name, candidate_name in renames.items():
        instances = golden.registers[golden_name]
        targets = candidate.registers[candidate_name]
        if len(instances) != 1 or len(targets) != 1:
            faults.append(f"{args.map}: {golden_name} or {candidate_name} is more than one instance")
            continue
        moved[candidate_name] = instances
        master, connections, (begin, end) = golden.netlist.instances[instances[0]]
        text = golden.netlist.text[begin:end]
        golden.rewritten[instances[0]] = text.replace("\\" + instances[0], "\\" + targets[0], 1)
        rows.append(("rename", "golden", golden_name, candidate_name))
    for golden_name in renames:
        del golden.registers[golden_name]
    golden.registers.update(moved)

    # Check results, injection copies and marks held at 0
    for where, _, (name,) in read_list(args.held, {"hold": 1}):
        names = expand(name)
        for register in names:
            if register not in candidate.registers:
                fail(where, f"no register {register} in the candidate netlist")
            elif register in golden.registers:
                fail(where, f"{register} is in the golden netlist too")
            else:
                candidate.remove_register(register, "0")
                rows.append(("hold", "candidate", register, "0"))

    # Left-out points
    kinds = {"register": 2, "macro": 2, "narrow": 3, "pin": 2, "gate": 2, "open": 1}
    gates = []
    for where, kind, words in read_list(args.left_out, kinds):
        if kind == "register":
            side, name = words
            if side not in SIDES:
                fail(where, f"the side is both or candidate, not {side}")
                continue
            for register in expand(name):
                if register not in candidate.registers:
                    fail(where, f"no register {register} in the candidate netlist")
                elif side == "both" and register not in golden.registers:
                    fail(where, f"no register {register} in the golden netlist")
                elif side == "candidate" and register in golden.registers:
                    fail(where, f"{register} is in the golden netlist too")
                else:
                    port = candidate.free_input(register)
                    candidate.remove_register(register, port)
                    golden.inputs.append(port)
                    if side == "both":
                        golden.remove_register(register, port)
                    rows.append(("register", side, register, port))

        elif kind == "macro":
            macro, gate = words
            if macro not in candidate.netlist.instances:
                fail(where, f"no macro {macro} in the candidate netlist")
                continue
            if macro in golden.netlist.instances:
                fail(where, f"{macro} is in the golden netlist too")
                continue
            gates.append((where, candidate, f"{macro}/clk", gate))
            candidate.removed.add(macro)
            for pin, net in candidate.outputs(macro):
                bits = candidate.connection_bits(macro, pin)
                for index, bit in enumerate(bits):
                    if bit.startswith(("1'b", "{")) or not bit:
                        continue
                    port = candidate.free_input(f"{macro}/{pin}[{index}]")
                    candidate.assigns.append(f" assign {bit} = {port} ;")
                    golden.inputs.append(port)
            rows.append(("macro", "candidate", macro, gate))

        elif kind == "narrow":
            macro, master, bits = words
            dropped = bit_range(bits)
            if macro not in candidate.netlist.instances or macro not in golden.netlist.instances:
                fail(where, f"{macro} is not in both netlists")
                continue
            if golden.netlist.master(macro) != master:
                fail(where, f"{macro} is a {golden.netlist.master(macro)} in the golden netlist, not a {master}")
                continue
            edited = candidate.edit(macro)
            edited[0] = master
            for pin, bits_of_pin in edited[1].items():
                golden_bits = golden.connection_bits(macro, pin)
                if len(bits_of_pin) == len(golden_bits):
                    continue
                if len(bits_of_pin) - len(dropped) != len(golden_bits) or max(dropped) != len(bits_of_pin) - 1:
                    fail(where, f"{macro}/{pin} has {len(bits_of_pin)} bits against {len(golden_bits)}")
                    continue
                output = candidate.direction(macro, pin) == "OUTPUT"
                for index in dropped:
                    if output:
                        port = candidate.free_input(f"{macro}/{pin}[{index}]")
                        candidate.assigns.append(f" assign {bits_of_pin[index]} = {port} ;")
                        golden.inputs.append(port)
                edited[1][pin] = bits_of_pin[:len(golden_bits)]
                rows.append(("narrow", "candidate", f"{macro}/{pin}[{bits}]", master))

        elif kind == "pin":
            side, point = words
            match = re.fullmatch(r"(.+)/(\w+)(?:\[([\d:]+)\])?", point)
            if side not in SIDES or not match:
                fail(where, f"expected a side and a macro pin, read {side} {point}")
                continue
            macro, pin, bits = match.groups()
            for copy in (golden, candidate) if side == "both" else (candidate,):
                netlist = copy.netlist
                connected = copy.edit(macro)[1].get(pin) if macro in netlist.instances else None
                if connected is None:
                    fail(where, f"no pin {macro}/{pin} in the {copy.role} netlist")
                    continue
                if copy.direction(macro, pin) != "INPUT":
                    fail(where, f"{macro}/{pin} is not an input pin")
                    continue
                # A left-out input pin reads 0 in both copies, so it is not compared
                for index in bit_range(bits) if bits else range(len(connected)):
                    connected[index] = "1'b0"
                copy.edit(macro)[1][pin] = connected
                rows.append(("pin", copy.role, point, "1'b0"))

        elif kind == "gate":
            clock_pin, gate = words
            for copy in (golden, candidate):
                gates.append((where, copy, clock_pin, gate))

        elif kind == "open":
            gate = words[0]
            for copy in (golden, candidate):
                gates.append((where, copy, None, gate))

    # Clock gates replaced by connections from their clock input to their output
    for where, copy, clock_pin, gate in gates:
        netlist = copy.netlist
        if gate not in netlist.instances:
            fail(where, f"no gate {gate} in the {copy.role} netlist")
            continue
        if not netlist.master(gate).startswith("ICG"):
            fail(where, f"{gate} is a {netlist.master(gate)}, not a clock gate")
            continue
        reached, _ = trace_forward(netlist, netlist.net(gate, "GCLK"))
        if clock_pin and reached != [tuple(clock_pin.rsplit("/", 1))]:
            fail(where, f"{gate} in the {copy.role} netlist reaches {len(reached)} pins, not {clock_pin} alone")
            continue
        copy.removed.add(gate)
        copy.registers.pop(base_name(gate), None)
        copy.assigns.append(f" assign {netlist.net(gate, 'GCLK')} = {netlist.net(gate, 'CLK')} ;")
        rows.append(("gate", copy.role, clock_pin or f"{len(reached)} pins", gate))

    # Spare flip-flops drive nothing, and the two layouts place different sets
    for copy in (golden, candidate):
        for name in [name for name in copy.registers if name.startswith("spare_")]:
            instances = copy.registers.pop(name)
            if any(net for instance in instances for _, net in copy.outputs(instance)):
                faults.append(f"spare {name} in the {copy.role} netlist drives a net")
            copy.removed.update(instances)
            rows.append(("spare", copy.role, name, "-"))

    # Every register and clock gate left must have its pair
    for name in sorted(set(candidate.registers) - set(golden.registers)):
        faults.append(f"{name} is in the candidate alone and not listed")
    for name in sorted(set(golden.registers) - set(candidate.registers)):
        faults.append(f"{name} is in the golden alone and not listed")
    golden.inputs = sorted(set(golden.inputs))
    candidate.inputs = sorted(set(candidate.inputs))
    if golden.inputs != candidate.inputs:
        faults.append("the copies' free inputs differ")

    with open(args.report, "w") as report:
        report.write(f"# Points of the proof of {args.candidate} against {args.golden}\n")
        report.write("kind\tnetlist\tpoint\tbecomes\n")
        for row in rows:
            report.write("\t".join(row) + "\n")
        for fault in faults:
            report.write(f"FAIL\t{fault}\n")
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(f"proof copies: {len(faults)} faults")

    golden.write(args.golden_copy)
    candidate.write(args.candidate_copy)
    counted = {}
    for kind, role, _, _ in rows:
        counted[(kind, role)] = counted.get((kind, role), 0) + 1
    print("proof copies: " + ", ".join(f"{count} {kind} ({role})" for (kind, role), count in sorted(counted.items()))
          + f"; {len(candidate.registers)} registers and gates to pair, {len(candidate.inputs)} free inputs")


if __name__ == "__main__":
    main()
