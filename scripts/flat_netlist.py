"""Reader of a flat gate-level netlist, with the pin directions of the kit's LEF views."""

import glob
import os
import re
import sys

CONSTANTS = ("1'b0", "1'b1")


def pin_directions(platform):
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "fakeram7_*.lef")))
    if not lefs:
        sys.exit(f"no cell LEF views in {platform}/lef")
    directions = {}
    for path in lefs:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


class Netlist:
    """Instances by name, each with its master, its pins' nets and the span of
    its text, and the drivers and loads of every net. A net with several
    drivers keeps its last in drivers and all of them in all_drivers."""

    def __init__(self, path, top, directions):
        self.path = path
        with open(path) as file:
            self.text = file.read()
        header = re.search(r"^module\s+\\?%s\b" % re.escape(top), self.text, re.M)
        if not header:
            sys.exit(f"{path}: no module {top}")
        end = re.compile(r"^endmodule\b", re.M).search(self.text, header.end())
        if not end:
            sys.exit(f"{path}: module {top} has no end")
        self.end = end.start()
        body = self.text[header.end():self.end]
        if re.search(r"^\s*assign\s", body, re.M):
            sys.exit(f"{path}: the netlist has assign statements, which this reader does not follow")

        self.ports = {}
        for kind, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
            for name in names.split(","):
                self.ports[name.strip()] = kind

        self.instances = {}
        pattern = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        for match in pattern.finditer(self.text, header.end(), self.end):
            master, name, pins = match.groups()
            if master in ("input", "output", "inout", "wire"):
                continue
            if master not in directions:
                sys.exit(f"{path}: no LEF view of {master} ({name})")
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
                connections[pin] = net
            self.instances[name.lstrip("\\")] = (master, connections, match.span())

        self.directions = directions
        self.drivers = {}
        self.all_drivers = {}
        self.loads = {}
        for name, (master, connections, _) in self.instances.items():
            for pin, net in connections.items():
                if net.startswith("{"):
                    continue
                if directions[master].get(pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)
                    self.all_drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1].get(pin)

    def inputs(self, name):
        master, connections, _ = self.instances[name]
        return [pin for pin in connections if self.directions[master].get(pin) == "INPUT"]

    def port(self, net):
        base = net.split("[")[0].strip().lstrip("\\")
        return base if base in self.ports else None

    def input_port(self, net):
        base = self.port(net)
        return base if base and self.ports[base] == "input" else None


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


def trace_back(netlist, net, port):
    """Follows a net back through buffers and inverters to a port. Returns the
    cells passed, the number of inversions and the net where the walk stopped,
    which is also where a net has several drivers."""
    passed = []
    inversions = 0
    while (net not in CONSTANTS and netlist.input_port(net) != port and net in netlist.drivers
           and len(netlist.all_drivers[net]) == 1):
        name, _ = netlist.drivers[net]
        master = netlist.master(name)
        inputs = netlist.inputs(name)
        if len(inputs) != 1 or not (is_buffer(master) or is_inverter(master)):
            break
        passed.append(name)
        inversions += is_inverter(master)
        net = netlist.net(name, inputs[0])
    return passed, inversions, net


def describe_drivers(netlist, net):
    if net in CONSTANTS:
        return f"tied to {net}"
    found = [f"{name} ({netlist.master(name)})" for name, _ in netlist.all_drivers.get(net, [])]
    if netlist.input_port(net):
        found.insert(0, f"input port {netlist.input_port(net)}")
    if not found:
        return "with no driver"
    if len(found) == 1:
        return f"driven by {found[0]}"
    return f"driven by {len(found)} drivers: {', '.join(found)}"


def port_path(netlist, net, port):
    """Follows a net back to an input port through buffers and an even number
    of inverters. Returns the cells passed, or None where the walk fails, and
    the path in words."""
    passed, inversions, stop = trace_back(netlist, net, port)
    if stop in CONSTANTS:
        return None, f"is tied to {stop}" + (f" through {len(passed)} cells" if passed else "")
    if netlist.input_port(stop) != port or netlist.all_drivers.get(stop):
        return None, f"stops at net {stop}, {describe_drivers(netlist, stop)}"
    if inversions % 2:
        return None, f"reaches {port} through {inversions} inversions"
    buffers = len(passed) - inversions
    return passed, (f"{port} through {buffers} buffer{'s' if buffers != 1 else ''} "
                    f"and {inversions} inverter{'s' if inversions != 1 else ''}")


def trace_forward(netlist, net):
    """Every pin that a net reaches through buffers alone, and the buffers passed."""
    reached = []
    passed = []
    stack = [net]
    while stack:
        current = stack.pop()
        if netlist.port(current):
            reached.append(("port", netlist.port(current)))
        for name, pin in netlist.loads.get(current, []):
            master = netlist.master(name)
            if is_buffer(master) and len(netlist.inputs(name)) == 1:
                passed.append(name)
                stack.extend(net for out, net in netlist.instances[name][1].items()
                             if netlist.directions[master].get(out) == "OUTPUT")
            else:
                reached.append((name, pin))
    return reached, passed
