#!/usr/bin/env python3
"""Holds an abstract's pins to a committed abstract's: the same pins, each with the same text."""

import argparse
import re
import sys

PIN_START = re.compile(r"^\s*PIN\s+(\S+)\s*$")


def read_pins(path):
    """{pin: [lines]} of every PIN block, with spacing evened out, and the macro's size."""
    pins = {}
    size = None
    current = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if current is None:
                match = PIN_START.match(line)
                if match:
                    current = match.group(1)
                    if current in pins:
                        raise ValueError(f"{path}: pin {current} appears twice")
                    pins[current] = []
                elif words[:1] == ["SIZE"]:
                    size = " ".join(words)
                continue
            if words == ["END", current]:
                current = None
                continue
            pins[current].append(" ".join(words))
    if current is not None:
        raise ValueError(f"{path}: pin {current} has no END")
    return pins, size


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--committed", required=True, help="the abstract that chip integration holds")
    parser.add_argument("--built", required=True, help="the abstract just written")
    args = parser.parse_args()

    try:
        committed, committed_size = read_pins(args.committed)
        built, built_size = read_pins(args.built)
    except (OSError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        return 1

    faults = []
    if not committed:
        faults.append(f"{args.committed} has no pins")
    if committed_size != built_size:
        faults.append(f"size: {built_size} against {committed_size}")
    for name in sorted(set(committed) - set(built)):
        faults.append(f"{name} is missing")
    for name in sorted(set(built) - set(committed)):
        faults.append(f"{name} is new")
    for name in sorted(set(committed) & set(built)):
        if committed[name] != built[name]:
            for was, now in zip(committed[name] + [""] * len(built[name]), built[name] + [""] * len(committed[name])):
                if was != now:
                    faults.append(f"{name}: '{now}' against '{was}'")
                    break

    for fault in faults:
        print(f"FAIL abstract pins: {fault}")
    if faults:
        print(f"{len(faults)} pins differ")
        return 1
    print(f"PASS abstract pins: {len(built)} pins, each equal to {args.committed}; {built_size}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
