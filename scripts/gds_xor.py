#!/usr/bin/env python3
"""XOR of a metal-only change's GDS against its start's, layer by layer."""

import argparse
import glob
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db


class Failure(Exception):
    pass


# Layer map
def layer_names(platform):
    """Name of every GDS layer and datatype, and the LEF layer of each
    routing and cut datatype, from the platform's KLayout technology."""
    technology_path = os.path.join(platform, "KLayout", "asap7.lyt")
    properties_path = os.path.join(platform, "KLayout", "asap7.lyp")
    try:
        technology = ElementTree.parse(technology_path).getroot()
        properties = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"no layer map: {error}")

    lef_layers = {}
    mapping = technology.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", mapping):
        lef_layers[(int(layer), int(datatype))] = name
    if not lef_layers:
        raise Failure(f"no LEF/DEF layer map in {technology_path}")

    names = {}
    for entry in properties.iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        label = entry.findtext("name") or ""
        if source and label:
            names[(int(source.group(1)), int(source.group(2)))] = re.sub(r"^\d+\s*/\s*\d+\s+", "", label).strip()
    for key, name in lef_layers.items():
        names.setdefault(key, name)
    if not names:
        raise Failure(f"no layer names in {properties_path}")
    return names, lef_layers


def layer_stack(technology_lef):
    """Routing and cut layers of the technology LEF, bottom up."""
    stack = []
    try:
        with open(technology_lef) as file:
            text = file.read()
    except OSError as error:
        raise Failure(f"no technology LEF: {error}")
    for name, kind in re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", text, re.M):
        stack.append((name, kind))
    if not stack:
        raise Failure(f"no layers in {technology_lef}")
    return stack


def open_layers(stack, highest_metal):
    """Routing layers from the lowest one up to highest_metal, and the cut
    layers that join two of them."""
    names = [name for name, _ in stack]
    if highest_metal not in names:
        raise Failure(f"{highest_metal} is not a layer of the technology LEF")
    top = names.index(highest_metal)
    routing = [index for index, (_, kind) in enumerate(stack) if kind == "ROUTING"]
    if not routing or routing[0] > top:
        raise Failure(f"{highest_metal} is below the lowest routing layer")
    result = set()
    for index in range(routing[0], top + 1):
        name, kind = stack[index]
        if kind == "ROUTING":
            result.add(name)
        elif kind == "CUT" and stack[index - 1][1] == "ROUTING" and index + 1 <= top:
            result.add(name)
    return result


# DEF
def read_def(path, nets_wanted):
    """Units, design name, components, block pins and the listed nets'
    entries of a DEF."""
    try:
        file = open(path)
    except OSError as error:
        raise Failure(f"unreadable DEF: {error}")
    units = None
    design = None
    components = {}
    pins = {}
    nets = {}
    section = None
    entry = []
    with file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    units = int(words[3])
                elif words[0] == "DESIGN":
                    design = words[1]
                elif words[0] in ("COMPONENTS", "PINS", "NETS") and words[-1] == ";":
                    section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if words[0] == "-" and not entry:
                name = words[1]
                keep = section != "NETS" or name in nets_wanted
                entry = [name, keep, []]
            if not entry:
                raise Failure(f"{path}: unread line in {section}: {line.strip()}")
            if entry[1]:
                entry[2].append(line)
            if line.rstrip().endswith(";"):
                if entry[1]:
                    text = " ".join(entry[2])
                    if section == "COMPONENTS":
                        components[entry[0]] = component(path, text)
                    elif section == "PINS":
                        pins[entry[0]] = text
                    else:
                        nets[entry[0]] = text
                entry = []
    if units is None or design is None:
        raise Failure(f"{path} has no UNITS or DESIGN line")
    if not components:
        raise Failure(f"{path} has no components")
    return units, design, components, pins, nets


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def component(path, text):
    match = COMPONENT.match(text)
    if not match:
        raise Failure(f"{path}: unread component: {text.strip()[:120]}")
    _, master, x, y, orient = match.groups()
    return master, int(x), int(y), orient


def orient_point(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def points(text):
    """Routing points of a net entry, '*' taking the previous value, and
    the corners of each RECT patch, which count from the point before it."""
    result = []
    last = None
    tokens = re.findall(r"\(|\)|[^\s()]+", text)
    index = 0
    rect = False
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            last = None
        elif token == "RECT":
            rect = True
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            index = end
            if rect:
                if last is None or len(values) != 4:
                    raise Failure(f"unread RECT: {' '.join(values)}")
                dx1, dy1, dx2, dy2 = (int(value) for value in values)
                result += [(last[0] + dx1, last[1] + dy1), (last[0] + dx2, last[1] + dy2)]
                rect = False
            else:
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                result.append(last)
        index += 1
    return result


def net_box(name, text, components, pins, sizes):
    """Bounding box in DEF units of a net's wiring and of the cells and
    block pins it connects."""
    header, _, routing = text.partition("+")
    boxes = []
    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header):
        if instance == "PIN":
            if pin not in pins:
                raise Failure(f"net {name}: block pin {pin} is not in PINS")
            boxes += pin_boxes(pins[pin])
            continue
        if instance not in components:
            raise Failure(f"net {name}: cell {instance} is not in COMPONENTS")
        master, x, y, orient = components[instance]
        if master not in sizes:
            raise Failure(f"net {name}: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x, y, x + width, y + height))
    routed = points("+" + routing) if routing else []
    if routed:
        xs = [point[0] for point in routed]
        ys = [point[1] for point in routed]
        boxes.append((min(xs), min(ys), max(xs), max(ys)))
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def pin_boxes(text):
    """Shapes of a block pin's ports, placed."""
    result = []
    pending = []
    for keyword, values in re.findall(r"\b(LAYER\s+\S+|POLYGON\s+\S+|PLACED|FIXED|COVER)\b([^+;]*)", text):
        numbers = [int(value) for value in re.findall(r"-?\d+", values)]
        if keyword.startswith(("LAYER", "POLYGON")):
            pending.append(numbers)
            continue
        orient = values.split(")")[-1].strip()
        x, y = numbers[0], numbers[1]
        for shape in pending:
            corners = [orient_point(shape[i], shape[i + 1], orient) for i in range(0, len(shape) - 1, 2)]
            result.append((x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                           x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
        pending = []
    if pending or not result:
        raise Failure(f"unplaced block pin: {text.strip()[:120]}")
    return result


def cell_sizes(platform):
    sizes = {}
    for path in sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))):
        with open(path) as file:
            master = None
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes.setdefault(master, (float(words[1]), float(words[3].rstrip(";"))))
    if not sizes:
        raise Failure(f"no cell LEFs in {platform}/lef")
    return sizes


def allowed_region(touched, designs, sizes_um, margin, dbu):
    """Union of each touched net's box, from every DEF given, grown by the
    margin, in GDS database units."""
    region = db.Region()
    found = set()
    cells = set()
    grow = round(margin / dbu)
    for units, _, components, pins, nets in designs:
        sizes = {master: (round(width * units), round(height * units)) for master, (width, height) in sizes_um.items()}
        scale = 1.0 / units / dbu
        for name in touched:
            if name not in nets:
                continue
            found.add(name)
            cells.update(re.findall(r"\(\s*(\S+)\s+\S+\s*\)", nets[name].partition("+")[0]))
            box = net_box(name, nets[name], components, pins, sizes)
            if box is None:
                continue
            left, bottom, right, top = (round(value * scale) for value in box)
            region.insert(db.Box(left - grow, bottom - grow, right + grow, top + grow))
    missing = [name for name in touched if name not in found]
    if missing:
        raise Failure(f"touched nets in neither DEF: {', '.join(missing[:5])}")
    return region.merged(), len(cells)


# GDS
def read_gds(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"unreadable GDS {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise Failure(f"{path} has no cell {top_name}")
    if top.parent_cells() > 0:
        raise Failure(f"{top_name} is not a top cell in {path}")
    return layout, top


def xor_layers(layouts, tops, keys, threads, tile):
    """Flat XOR of every layer of the two top cells, in tiles run side by
    side."""
    processor = db.TilingProcessor()
    processor.dbu = layouts[0].dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    results = {}
    for index, key in enumerate(keys):
        for side, (layout, top) in enumerate(zip(layouts, tops)):
            layer = layout.find_layer(*key)
            source = top.begin_shapes_rec(layer) if layer is not None else db.Region()
            processor.input(f"layer{index}_{side}", source)
        results[key] = db.Region()
        processor.output(f"difference{index}", results[key])
        # A layer with no polygon on either side gives no tiles, and _tile
        # is then nil.
        processor.queue(f"var difference = layer{index}_0 ^ layer{index}_1; "
                        f"_output(difference{index}, _tile ? (difference & _tile) : difference, false)")
    processor.execute("gds_xor")
    return results


def labels(layout, top, key):
    layer = layout.find_layer(*key)
    if layer is None:
        return Counter()
    return Counter((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(layer)).each())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="the start's GDS")
    parser.add_argument("--after", required=True, help="the changed GDS")
    parser.add_argument("--before-def", required=True, help="the start's DEF")
    parser.add_argument("--after-def", required=True, help="the changed DEF")
    parser.add_argument("--touched", required=True, help="nets whose wiring changed, one a line")
    parser.add_argument("--platform", required=True, help="the flow's platform folder")
    parser.add_argument("--tech-lef", required=True, help="the technology LEF, for the layer order")
    parser.add_argument("--highest-metal", default="M4", help="highest layer that may change")
    parser.add_argument("--margin", type=float, default=1.0, help="um added around each touched net's box")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=60.0, help="tile size in um")
    parser.add_argument("--report", help="file that gets the printed report too")
    args = parser.parse_args()

    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    try:
        status = compare(args, say)
    except (Failure, RuntimeError) as error:
        say(f"gds_xor: FAIL: {error}")
        status = 1
    if args.report:
        with open(args.report, "w") as file:
            file.write("\n".join(lines) + "\n")
    sys.exit(status)


def compare(args, say):
    started = time.time()
    names, lef_layers = layer_names(args.platform)
    stack = layer_stack(args.tech_lef)
    changeable = open_layers(stack, args.highest_metal)
    lowest_metal = next(index for index, (_, kind) in enumerate(stack) if kind == "ROUTING")
    metal_levels = {name for name, kind in stack[lowest_metal:] if kind in ("ROUTING", "CUT")}
    sizes = cell_sizes(args.platform)

    try:
        with open(args.touched) as file:
            touched = [line.strip() for line in file if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise Failure(f"no touched-net list: {error}")
    if not touched:
        raise Failure(f"{args.touched} lists no net")
    designs = [read_def(path, set(touched)) for path in (args.before_def, args.after_def)]
    design = designs[0][1]
    if designs[1][1] != design:
        raise Failure(f"the DEFs hold different designs: {design} and {designs[1][1]}")

    before, before_top = read_gds(args.before, design)
    after, after_top = read_gds(args.after, design)
    if before.dbu != after.dbu:
        raise Failure(f"database units differ: {before.dbu} and {after.dbu} um")
    dbu = after.dbu
    allowed, cell_count = allowed_region(touched, designs, sizes, args.margin, dbu)
    say(f"gds_xor: start {args.before}, changed {args.after}, top cell {design}")
    box = allowed.bbox()
    pieces = f"{allowed.count()} piece{'' if allowed.count() == 1 else 's'}"
    say(f"gds_xor: allowed region from {len(touched)} touched nets and the {cell_count} cells on their pins, "
        f"each net's box grown by {args.margin:g} um: {allowed.area() * dbu * dbu:.2f} um2 in {pieces} within "
        f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f}) um")

    keys = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    differences = xor_layers([before, after], [before_top, after_top], keys, args.threads, args.tile)

    # Each layer's rule: only the drawn wiring of the open layers may
    # change, inside the region. Pins and labels of every layer come from
    # the cells and the block's pins, which the change leaves as they are.
    say(f"{'layer':<16} {'gds':<7} {'group':<5} {'may change':<10} {'difference um2':>15} "
        f"{'outside um2':>12} {'labels differing':>17}")
    failures = []
    changed_total = 0
    for key in keys:
        name = names.get(key, "unnamed")
        group = "metal" if name.split()[0] in metal_levels else "base"
        open_layer = lef_layers.get(key) in changeable
        difference = differences[key]
        outside = difference - allowed if open_layer else difference
        area = difference.area()
        outside_area = outside.area()
        before_labels = labels(before, before_top, key)
        after_labels = labels(after, after_top, key)
        unmatched = (before_labels - after_labels) + (after_labels - before_labels)
        say(f"{name:<16} {f'{key[0]}/{key[1]}':<7} {group:<5} {'in region' if open_layer else 'no':<10} "
            f"{area * dbu * dbu:>15.4f} {outside_area * dbu * dbu:>12.4f} {sum(unmatched.values()):>17}")
        if open_layer:
            changed_total += area
        if outside_area:
            where = outside.bbox()
            place = "outside the touched nets' region" if open_layer else "where no change is allowed"
            failures.append(f"{group} layer {name} {key[0]}/{key[1]} differs by {outside_area * dbu * dbu:.4f} um2 "
                            f"{place}, within ({where.left * dbu:.3f}, {where.bottom * dbu:.3f}) "
                            f"to ({where.right * dbu:.3f}, {where.top * dbu:.3f}) um")
        if unmatched:
            text, x, y = sorted(unmatched)[0]
            failures.append(f"{group} layer {name} {key[0]}/{key[1]} has {sum(unmatched.values())} labels on one "
                            f"side only, such as {text} at ({x * dbu:.3f}, {y * dbu:.3f}) um")
    say(f"gds_xor: {len(keys)} layers compared flat, the check took {time.time() - started:.0f} s "
        f"with {args.threads} threads")

    if failures:
        for failure in failures:
            say(f"gds_xor: FAIL: {failure}")
        say(f"gds_xor: FAIL, {len(failures)} differences where no change is allowed")
        return 1
    open_names = ", ".join(sorted(changeable, key=lambda name: [layer for layer, _ in stack].index(name)))
    say(f"gds_xor: PASS, {changed_total * dbu * dbu:.4f} um2 of difference, all on {open_names} and inside "
        f"the touched nets' region; every other layer and every label equal")
    return 0


if __name__ == "__main__":
    main()
