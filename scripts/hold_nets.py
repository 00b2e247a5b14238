#!/usr/bin/env python3
"""Scratch DEF for a metal-only change: every net but the touched ones becomes
a special net, its wires special wires, so that the router routes the touched
nets around them and moves none of them."""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(-?\d+)?\s*\)")


def layer_widths(lef_path):
    """Default wire width of each routing layer, in microns."""
    widths = {}
    layer = None
    routing = False
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                routing = False
            elif layer and words[0] == "TYPE":
                routing = words[1] == "ROUTING"
            elif layer and routing and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1])
            elif layer and words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    return widths


def sections(lines):
    """Line ranges of the DEF's sections by name."""
    found = {}
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) >= 2 and words[0] in ("NETS", "SPECIALNETS", "NONDEFAULTRULES") and words[-1] == ";":
            found[words[0]] = [index, None]
        elif len(words) == 2 and words[0] == "END" and words[1] in found:
            found[words[1]][1] = index
    for name, (begin, end) in found.items():
        if end is None:
            sys.exit(f"hold_nets: section {name} has no end")
    return found


def entries(lines, begin, end):
    """Net entries of a section as (name, lines), each ending with its ';'."""
    result = []
    current = None
    for line in lines[begin + 1:end]:
        if current is None:
            words = line.split()
            if not words or words[0] != "-":
                sys.exit(f"hold_nets: unread line between nets: {line.rstrip()}")
            current = [words[1], [line]]
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            result.append((current[0], current[1]))
            current = None
    if current is not None:
        sys.exit(f"hold_nets: net {current[0]} has no end")
    return result


def rules(lines, found, dbu):
    """Wire widths of each non-default rule, in database units."""
    widths = {}
    if "NONDEFAULTRULES" not in found:
        return widths
    begin, end = found["NONDEFAULTRULES"]
    rule = None
    for line in lines[begin + 1:end]:
        words = line.split()
        if words[:1] == ["-"]:
            rule = words[1]
            widths[rule] = {}
        elif words[:2] == ["+", "LAYER"] and rule:
            widths[rule][words[2]] = int(words[4])
    return widths


def special(name, entry, widths, rule_widths, dbu):
    """The entry of a held net as a special net: its pins, its use, and each
    wire, via and patch of its routing at the width that it was drawn with."""
    text = " ".join(line.strip() for line in entry)
    text = text.rstrip(";").strip()
    head, _, routing = text.partition("+ ROUTED")
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head)
    out = [head.rstrip()]
    if not routing:
        return "    " + out[0] + " ;\n"
    rects = []
    paths = []
    for part in routing.split(" NEW "):
        words = part.split()
        layer = words[0]
        # A tapered piece of a wide net is drawn at the default width
        tapered = len(words) > 1 and words[1] == "TAPER"
        if tapered:
            words = [layer] + words[2:]
        width = None
        if rule and not tapered and layer in rule_widths.get(rule.group(1), {}):
            width = rule_widths[rule.group(1)][layer]
        elif layer in widths:
            width = round(widths[layer] * dbu)
        else:
            sys.exit(f"hold_nets: net {name}: no width for layer {layer}")
        rest = " ".join(words[1:])
        patch = re.match(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)$", rest)
        if patch:
            x, y, dx1, dy1, dx2, dy2 = (int(value) for value in patch.groups())
            rects.append(f"+ RECT {layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
            continue
        points = POINT.findall(rest)
        if not points:
            sys.exit(f"hold_nets: net {name}: unread routing: {part}")
        if any(point[2] for point in points):
            sys.exit(f"hold_nets: net {name}: a wire end with its own extension: {part}")
        tail = POINT.sub("", rest).split()
        if len(tail) > 1 or (tail and not (re.match(r"^[A-Za-z]\w*$", tail[0]) and rest.endswith(tail[0]))):
            sys.exit(f"hold_nets: net {name}: unread routing: {part}")
        coordinates = " ".join(f"( {x} {y} )" for x, y, _ in points)
        paths.append(f"{layer} {width} {coordinates}" + (f" {tail[0]}" if tail else ""))
    pieces = [out[0]]
    if paths:
        pieces.append("+ ROUTED " + "\n      NEW ".join(paths))
    pieces.extend(rects)
    return "    " + "\n      ".join(pieces) + " ;\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True, help="DEF after the edits")
    parser.add_argument("--touched", required=True, help="nets to route, one a line")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.touched) as file:
        touched = {line.strip() for line in file if line.strip() and not line.startswith("#")}
    with open(args.design) as file:
        lines = file.readlines()
    dbu = None
    for line in lines:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            dbu = int(match.group(1))
            break
    if dbu is None:
        sys.exit("hold_nets: no UNITS line")
    found = sections(lines)
    for name in ("NETS", "SPECIALNETS"):
        if name not in found:
            sys.exit(f"hold_nets: no {name} section")
    widths = layer_widths(args.tech_lef)
    rule_widths = rules(lines, found, dbu)

    nets = entries(lines, *found["NETS"])
    supplies = entries(lines, *found["SPECIALNETS"])
    names = {name for name, _ in nets}
    missing = touched - names
    if missing:
        sys.exit(f"hold_nets: touched nets not in the DEF: {sorted(missing)[:5]}")

    kept = [entry for name, entry in nets if name in touched]
    held = [special(name, entry, widths, rule_widths, dbu) for name, entry in nets if name not in touched]

    net_begin, net_end = found["NETS"]
    special_begin, special_end = found["SPECIALNETS"]
    if special_begin > net_begin:
        sys.exit("hold_nets: SPECIALNETS after NETS")
    output = lines[:special_begin]
    output.append(f"SPECIALNETS {len(supplies) + len(held)} ;\n")
    for _, entry in supplies:
        output.extend(entry)
    output.extend(held)
    output.append("END SPECIALNETS\n")
    output.extend(lines[special_end + 1:net_begin])
    output.append(f"NETS {len(kept)} ;\n")
    for entry in kept:
        output.extend(entry)
    output.extend(lines[net_end:])
    with open(args.output, "w") as file:
        file.writelines(output)
    print(f"hold_nets: {len(held)} nets held as special nets, {len(kept)} left to route")


if __name__ == "__main__":
    main()
