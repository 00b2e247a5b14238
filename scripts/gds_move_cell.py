#!/usr/bin/env python3
"""Copy of a GDS with one cell instance of the top cell moved, found by the
instance name that the DEF reader stores as property 1."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--move", required=True, help="file with 'instance NAME' and 'offset_um DX DY' lines")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    settings = {}
    with open(args.move) as file:
        for line in file:
            words = line.split()
            if words and not words[0].startswith("#"):
                settings[words[0]] = words[1:]
    if "instance" not in settings or len(settings.get("offset_um", [])) != 2:
        sys.exit(f"gds_move_cell: {args.move} needs an instance line and an offset_um line with two values")
    name = settings["instance"][0]
    offset = [float(value) for value in settings["offset_um"]]

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    found = [instance for instance in top.each_inst() if instance.property(1) == name]
    if len(found) != 1:
        sys.exit(f"gds_move_cell: {len(found)} instances named {name} in {top.name}")
    instance = found[0]
    before = instance.dcplx_trans.disp
    instance.transform(db.DTrans(offset[0], offset[1]))
    layout.write(args.output)
    print(f"gds_move_cell: {name} ({instance.cell.name}) moved from ({before.x:.3f}, {before.y:.3f}) "
          f"to ({instance.dcplx_trans.disp.x:.3f}, {instance.dcplx_trans.disp.y:.3f}) um, wrote {args.output}")


if __name__ == "__main__":
    main()
