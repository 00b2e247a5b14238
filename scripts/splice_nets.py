#!/usr/bin/env python3
"""The changed layout of a metal-only change: the start DEF with the touched
nets' entries, pins and wires, taken from the routed scratch DEF. Every other
line of the start stays as it was."""

import argparse
import sys

from hold_nets import entries, sections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the delivered layout's DEF")
    parser.add_argument("--routed", required=True, help="the routed scratch DEF")
    parser.add_argument("--touched", required=True, help="nets routed anew, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.touched) as file:
        touched = [line.strip() for line in file if line.strip() and not line.startswith("#")]
    with open(args.start) as file:
        start = file.readlines()
    with open(args.routed) as file:
        routed = file.readlines()

    start_sections = sections(start)
    routed_sections = sections(routed)
    for name, found in (("start", start_sections), ("routed", routed_sections)):
        if "NETS" not in found:
            sys.exit(f"splice_nets: the {name} DEF has no NETS section")

    # The components must be the same, line for line: the change moves no cell.
    def components(lines):
        begin = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS "))
        end = next(i for i, line in enumerate(lines) if line.startswith("END COMPONENTS"))
        return lines[begin:end + 1]

    if components(start) != components(routed):
        sys.exit("splice_nets: the routed scratch DEF's components differ from the start's")

    new_entries = dict(entries(routed, *routed_sections["NETS"]))
    missing = [name for name in touched if name not in new_entries]
    if missing:
        sys.exit(f"splice_nets: touched nets not in the routed DEF: {missing[:5]}")
    extra = sorted(set(new_entries) - set(touched))
    if extra:
        sys.exit(f"splice_nets: the routed DEF routes nets that were not touched: {extra[:5]}")

    begin, end = start_sections["NETS"]
    old_entries = entries(start, begin, end)
    replaced = 0
    output = start[:begin]
    body = []
    for name, entry in old_entries:
        if name in new_entries:
            body.extend(new_entries.pop(name))
            replaced += 1
        else:
            body.extend(entry)
    added = [name for name in touched if name in new_entries]
    for name in added:
        body.extend(new_entries[name])
    output.append(f"NETS {len(old_entries) + len(added)} ;\n")
    output.extend(body)
    output.extend(start[end:])
    with open(args.output, "w") as file:
        file.writelines(output)
    print(f"splice_nets: {replaced} nets replaced, {len(added)} added, "
          f"{len(old_entries) - replaced} kept as they were")


if __name__ == "__main__":
    main()
