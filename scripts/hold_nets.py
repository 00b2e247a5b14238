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


# Cutting wires back from pins that left a net
# A touched net keeps its wires in the scratch design, but a pin that left it
# must lose the via that lands on it and the wire that served only that pin,
# back to the first joint with the rest of the net.


def macro_pins(lef_paths):
    """M1 rectangles of each macro pin, in microns, by macro and pin."""
    pins = {}
    sizes = {}
    for path in lef_paths:
        macro = pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and words[0] == "RECT" and layer == "M1":
                    box = tuple(float(value) for value in words[1:5])
                    pins.setdefault((macro, pin), []).append(box)
                elif pin and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif macro and words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    return pins, sizes


def placed_rects(component, rects, size, dbu):
    """A pin's rectangles on the die, in database units, for the orientations
    that rows give standard cells."""
    x0, y0, orient = component
    width, height = size
    placed = []
    for x1, y1, x2, y2 in rects:
        if orient == "N":
            box = (x1, y1, x2, y2)
        elif orient == "FS":
            box = (x1, height - y2, x2, height - y1)
        elif orient == "S":
            box = (width - x2, height - y2, width - x1, height - y1)
        elif orient == "FN":
            box = (width - x2, y1, width - x1, y2)
        else:
            sys.exit(f"hold_nets: orientation {orient} of a cell with a cut pin")
        placed.append(tuple(round(value * dbu) for value in (box[0], box[1], box[2], box[3])))
    return [(x0 + a, y0 + b, x0 + c, y0 + d) for a, b, c, d in placed]


def via_layers(name):
    match = re.match(r"(?i)via(\d)_?(\d)", name)
    if not match:
        sys.exit(f"hold_nets: via {name} names no layers")
    return f"M{match.group(1)}", f"M{match.group(2)}"


def parse_routing(name, entry):
    """A regular net's entry as its head and a list of routing elements:
    ('wire', layer, (x1, y1), (x2, y2), text), ('via', layer pair, point, text)
    and ('patch', layer, point, text)."""
    text = " ".join(line.strip() for line in entry).rstrip(";").strip()
    head, _, routing = text.partition("+ ROUTED")
    elements = []
    if not routing:
        return head.strip(), elements
    for part in routing.split(" NEW "):
        part = part.strip()
        words = part.split()
        layer = words[0]
        rest = " ".join(words[1:])
        if rest.startswith("TAPER "):
            rest = rest[len("TAPER "):]
        if re.search(r"\)\s+RECT\s+\(", rest):
            point = POINT.match(rest)
            elements.append(("patch", layer, (int(point.group(1)), int(point.group(2))), part))
            continue
        points = POINT.findall(rest)
        tail = POINT.sub("", rest).split()
        coordinates = []
        for x, y, _ in points:
            x = coordinates[-1][0] if x == "*" else int(x)
            y = coordinates[-1][1] if y == "*" else int(y)
            coordinates.append((x, y))
        if len(coordinates) == 2 and not tail:
            elements.append(("wire", layer, coordinates[0], coordinates[1], part))
        elif len(coordinates) == 1 and len(tail) == 1:
            elements.append(("via", via_layers(tail[0]), coordinates[0], part))
        else:
            sys.exit(f"hold_nets: net {name}: routing that the cut can't follow: {part}")
    return head.strip(), elements


def on_wire(point, start, end):
    (x, y), (x1, y1), (x2, y2) = point, start, end
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and (x1 == x2 or y1 == y2)


def touching(elements, alive, layer, point):
    """Elements alive on a layer at a point, each with whether the point is an
    end of it."""
    found = []
    for index in alive:
        element = elements[index]
        if element[0] == "wire" and element[1] == layer and on_wire(point, element[2], element[3]):
            found.append((index, point in (element[2], element[3])))
        elif element[0] == "via" and layer in element[1] and element[2] == point:
            found.append((index, True))
    return found


def cut_back(name, elements, pin_rects):
    """The pieces that served only the pins that left the net: for each pin,
    the pieces from its via back to the first joint, in that order, and the
    patches left on no metal."""
    alive = set(range(len(elements)))
    paths = [[] for _ in pin_rects]
    for index, element in enumerate(elements):
        if element[0] != "via" or element[1][0] != "M1":
            continue
        x, y = element[2]
        owners = [number for number, rects in enumerate(pin_rects)
                  if any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in rects)]
        if not owners:
            continue
        path = paths[owners[0]]
        alive.discard(index)
        path.append(index)
        frontier = [(element[1][1], element[2])]
        while frontier:
            layer, point = frontier.pop()
            found = touching(elements, alive, layer, point)
            if len(found) != 1 or not found[0][1]:
                continue
            other = found[0][0]
            piece = elements[other]
            if piece[0] == "via" and piece[1][0] == "M1":
                continue
            alive.discard(other)
            path.append(other)
            if piece[0] == "wire":
                frontier.append((layer, piece[3] if piece[2] == point else piece[2]))
            else:
                frontier.append((piece[1][1] if layer == piece[1][0] else piece[1][0], point))
    for number, path in enumerate(paths):
        if not path:
            sys.exit(f"hold_nets: net {name}: no via lands on pin {number + 1} of those that left it")
    patches = [index for index, element in enumerate(elements)
               if element[0] == "patch" and not touching(elements, alive, element[1], element[2])]
    return paths, patches


def cut_entry(name, entry, cut_pins, components, pins, sizes, dbu):
    """The entry of a touched net with its wires cut back from the pins that
    left it, and for each pin the pieces that served it alone."""
    pin_rects = []
    for cell, pin in cut_pins:
        if cell not in components:
            sys.exit(f"hold_nets: net {name}: no cell {cell}")
        master, x0, y0, orient = components[cell]
        if (master, pin) not in pins:
            sys.exit(f"hold_nets: net {name}: no M1 shape for {master} {pin}")
        pin_rects.append(placed_rects((x0, y0, orient), pins[(master, pin)], sizes[master], dbu))
    head, elements = parse_routing(name, entry)
    paths, patches = cut_back(name, elements, pin_rects)
    removed = set(patches)
    for path in paths:
        removed.update(path)
    kept = [element[-1] for index, element in enumerate(elements) if index not in removed]
    text = "    " + head
    if kept:
        text += "\n      + ROUTED " + "\n      NEW ".join(kept)
    pieces = [[elements[index] for index in path] for path in paths]
    return text + " ;\n", len(removed), pieces


def routed_entry(entry, pieces):
    """A net's entry with the pieces that it takes over added to its wires."""
    text = " ".join(line.strip() for line in entry).rstrip(";").strip()
    added = "\n      NEW ".join(piece[-1] for piece in pieces)
    if "+ ROUTED" in text:
        return "    " + text + "\n      NEW " + added + " ;\n"
    return "    " + text + "\n      + ROUTED " + added + " ;\n"


def components_of(lines):
    found = {}
    inside = False
    entry = ""
    for line in lines:
        if line.startswith("COMPONENTS "):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            entry += " " + line.strip()
            if entry.rstrip().endswith(";"):
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 entry)
                if match:
                    found[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)),
                                                                 int(match.group(4)), match.group(5))
                entry = ""
    return found


def closed_rects(box, holes):
    """The box less the holes, as rectangles on a grid of their edges."""
    xs = sorted({box[0], box[2]} | {min(max(v, box[0]), box[2]) for hole in holes for v in (hole[0], hole[2])})
    ys = sorted({box[1], box[3]} | {min(max(v, box[1]), box[3]) for hole in holes for v in (hole[1], hole[3])})
    rects = []
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if x2 <= x1 or y2 <= y1:
                continue
            if any(x1 < hx2 and hx1 < x2 and y1 < hy2 and hy1 < y2 for hx1, hy1, hx2, hy2 in holes):
                continue
            rects.append((x1, y1, x2, y2))
    # Join cells along each column strip to keep the list short
    merged = []
    for rect in sorted(rects):
        if merged and merged[-1][0] == rect[0] and merged[-1][2] == rect[2] and merged[-1][3] == rect[1]:
            merged[-1] = (rect[0], merged[-1][1], rect[2], rect[3])
        else:
            merged.append(rect)
    return merged


def shape_boxes(elements, layer, widths, dbu):
    """Boxes of a net's wires and vias that reach a layer, in database units."""
    boxes = []
    half = round(widths.get(layer, 0.05) * dbu / 2)
    for element in elements:
        if element[0] == "wire" and element[1] == layer:
            (x1, y1), (x2, y2) = element[2], element[3]
            boxes.append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
        elif element[0] == "via" and layer in element[1]:
            x, y = element[2]
            boxes.append((x - 2 * half, y - 2 * half, x + 2 * half, y + 2 * half))
        elif element[0] == "patch" and element[1] == layer:
            x, y = element[2]
            boxes.append((x - 2 * half, y - 2 * half, x + 2 * half, y + 2 * half))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True, help="DEF after the edits")
    parser.add_argument("--touched", required=True, help="nets to route, one a line")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--detached", required=True, help="pins that left each touched net")
    parser.add_argument("--cell-lef", action="append", default=[], help="LEF of cells with cut pins")
    parser.add_argument("--closed-layers", default="", help="layers closed to new wire near the spares, as M5,M6")
    parser.add_argument("--spares-used", help="the spares that the change takes, with their places")
    parser.add_argument("--closed-margin", type=float, default=15.0, help="microns around the spares")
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

    # A pin moved onto a new net takes the wire that served it alone, up to
    # the last piece before the joint, which goes to leave a gap. A spare's
    # input takes only the via on its pin, so that M1 keeps the tie's via.
    cut = {}
    with open(args.detached) as file:
        for line in file:
            if line.strip() and not line.startswith("#"):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5 or fields[4] not in ("moved", "spare"):
                    sys.exit(f"hold_nets: unread line in {args.detached}: {line.strip()}")
                net, cell, pin, new_net, kind = fields
                cut.setdefault(net, []).append((cell, pin, new_net, kind))
    pins, sizes = macro_pins(args.cell_lef)
    components = components_of(lines)
    taken = {}
    kept = {}
    for name, entry in nets:
        if name not in touched:
            continue
        if name in cut:
            text, count, pieces = cut_entry(name, entry, [(cell, pin) for cell, pin, _, _ in cut[name]],
                                            components, pins, sizes, dbu)
            print(f"hold_nets: {name}: {count} pieces cut back from {len(cut[name])} pins that left it")
            kept[name] = [text]
            for (cell, pin, new_net, kind), path in zip(cut[name], pieces):
                if new_net not in touched:
                    sys.exit(f"hold_nets: {cell} {pin} went to {new_net}, which is not touched")
                share = path[:-1] if kind == "moved" else path[:1]
                if share:
                    taken.setdefault(new_net, []).extend(share)
                    print(f"hold_nets: {new_net} takes {len(share)} pieces from {name} with {cell} {pin}")
        else:
            kept[name] = entry
    for name, pieces in taken.items():
        if name not in kept:
            sys.exit(f"hold_nets: {name} takes wires but is not in the DEF")
        kept[name] = [routed_entry(kept[name], pieces)]
    kept = [kept[name] for name, _ in nets if name in kept]
    held = [special(name, entry, widths, rule_widths, dbu) for name, entry in nets if name not in touched]

    # Blockages on the closed layers around the spares, with holes where the
    # touched nets already have metal there, keep new wire below them.
    blockages = []
    closed = [layer for layer in args.closed_layers.split(",") if layer]
    if closed:
        if not args.spares_used:
            sys.exit("hold_nets: closed layers need the spares' places")
        places = []
        with open(args.spares_used) as file:
            for line in file:
                if line.strip() and not line.startswith("#"):
                    fields = line.split("\t")
                    places.append((float(fields[3]), float(fields[4])))
        margin = args.closed_margin
        box = tuple(round(value * dbu) for value in (min(x for x, _ in places) - margin, min(y for _, y in places) - margin,
                                                     max(x for x, _ in places) + margin, max(y for _, y in places) + margin))
        spacing = round(0.1 * dbu)
        for layer in closed:
            holes = []
            for entry in kept:
                name = entry[0].split()[1]
                for x1, y1, x2, y2 in shape_boxes(parse_routing(name, entry)[1], layer, widths, dbu):
                    holes.append((x1 - spacing, y1 - spacing, x2 + spacing, y2 + spacing))
            for rect in closed_rects(box, holes):
                blockages.append(f"    - LAYER {layer} RECT ( {rect[0]} {rect[1]} ) ( {rect[2]} {rect[3]} ) ;\n")
        print(f"hold_nets: {len(blockages)} blockages on {', '.join(closed)} around the spares")

    net_begin, net_end = found["NETS"]
    special_begin, special_end = found["SPECIALNETS"]
    if special_begin > net_begin:
        sys.exit("hold_nets: SPECIALNETS after NETS")
    output = lines[:special_begin]
    if blockages:
        if any(line.startswith("BLOCKAGES") for line in lines):
            sys.exit("hold_nets: the DEF already has blockages")
        output += [f"BLOCKAGES {len(blockages)} ;\n"] + blockages + ["END BLOCKAGES\n"]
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
