#!/usr/bin/env python3
"""Prints revision B's east pins from south to north, with the height of each in revision A."""

import argparse
import sys

from check_revb_pins import east_pins, read_pins


def centre(box, units):
    return f"{(box[0] + box[2]) / 2 / units:.3f}", f"{(box[1] + box[3]) / 2 / units:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", default="build/denc/final.def", help="revision A's DEF")
    parser.add_argument("--layout", default="build/denc_revb/final.def", help="revision B's DEF")
    args = parser.parse_args()

    units, die, pins, faults = read_pins(args.layout)
    units_a, die_a, pins_a, faults_a = read_pins(args.reference)
    rows = east_pins(pins, die) if not faults else []
    heights_a = {port: centre(shapes[0][1], units_a)[1] for port, shapes in east_pins(pins_a, die_a)}
    faults += faults_a
    if not rows:
        faults.append(f"no pin on the east edge of {args.layout}")
    faults += [f"{port} is not on revision A's east edge" for port, _ in rows if port not in heights_a]
    if faults:
        for fault in faults:
            print(f"east_pin_order: {fault}", file=sys.stderr)
        return 1

    print("pin\torder\tlayer\tx_um\ty_um\trevision_a_y_um")
    for order, (port, shapes) in enumerate(rows):
        layer, box = shapes[0]
        print("\t".join([port, str(order), layer, *centre(box, units), heights_a[port]]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
