#!/usr/bin/env python3
"""Copy a flat netlist for the equivalence check, with some output ports turned into wires."""

import argparse
import re
import sys


def strip_ports(text, top, ports):
    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit("no module %s in the netlist" % top)
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("no port %s on %s" % (", ".join(missing), top))
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"wire\g<1>%s;" % port, text, count=1)
        if count != 1:
            sys.exit("no output declaration of %s" % port)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], dest="ports")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.copy, "w") as copy:
        copy.write(strip_ports(text, args.top, args.ports))


if __name__ == "__main__":
    main()
