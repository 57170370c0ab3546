#!/usr/bin/env python3
"""Picture of the placed cells of a DEF, coloured by unit, with the macros outlined."""

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units by instance name, with their colours
UNITS = [
    ("B0", r"g_bank\[0\]\.u_bank\.", 0x1f77b4),
    ("B1", r"g_bank\[1\]\.u_bank\.", 0x8c564b),
    ("B2", r"g_bank\[2\]\.u_bank\.", 0x2ca02c),
    ("read lane", r"g_lane\[0\]\.u_lane\.", 0xd62728),
    ("write lane", r"g_lane\[1\]\.u_lane\.", 0xff7f0e),
    ("crossbar", r"u_xbar\.", 0x9467bd),
    ("allocator", r"u_alloc\.", 0xe377c2),
    ("configuration", r"u_cfg\.", 0xbcbd22),
    ("other", r"[^.]+\.", 0x9a9a9a),
]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def read_sizes(lefs):
    sizes = {}
    macro = None
    for path in lefs:
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_def(path):
    """Die, components (master, x, y, orientation) and the instances on each net, in DEF units."""
    units = die = None
    components = {}
    nets = []
    section = None
    connections = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    components[words[1].replace("\\", "")] = (words[2], int(match.group(1)),
                                                              int(match.group(2)), match.group(3))
            elif section == "NETS":
                if words[0] == "-":
                    connections = []
                    nets.append(connections)
                    text = line.split("-", 1)[1]
                elif connections is not None:
                    text = line
                else:
                    continue
                # Routing follows the first '+', and its points look like connections.
                if "+" in text or ";" in text:
                    text = re.split(r"[+;]", text)[0]
                    stop = True
                else:
                    stop = False
                for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    if instance != "PIN":
                        connections.append(instance.replace("\\", ""))
                if stop:
                    connections = None
    if units is None or die is None or not components:
        raise SystemExit(f"handoff_picture: {path} has no units, die area or components")
    return units, die, components, nets


def label_units(components, nets, fanout_limit, rounds):
    """Unit of each cell: from its name where it has one, else from the cells it shares nets with."""
    patterns = [(name, re.compile(pattern)) for name, pattern, _ in UNITS]
    label = {}
    for instance, (master, *_) in components.items():
        if PHYSICAL.match(master):
            continue
        for name, pattern in patterns:
            if pattern.match(instance):
                label[instance] = name
                break
    named = len(label)

    # Clock, reset and scan enable reach every unit, so wide nets carry no unit.
    neighbours = collections.defaultdict(list)
    for connections in nets:
        if 1 < len(connections) <= fanout_limit:
            for instance in connections:
                neighbours[instance].append(connections)
    for _ in range(rounds):
        found = {}
        for instance, master in ((name, value[0]) for name, value in components.items()):
            if instance in label or PHYSICAL.match(master):
                continue
            votes = collections.Counter()
            for connections in neighbours[instance]:
                for other in connections:
                    if other in label:
                        votes[label[other]] += 1.0 / len(connections)
            if votes:
                found[instance] = votes.most_common(1)[0][0]
        if not found:
            break
        label.update(found)
    return label, named


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--fanout-limit", type=int, default=32)
    parser.add_argument("--rounds", type=int, default=40)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units, die, components, nets = read_def(args.def_file)
    label, named = label_units(components, nets, args.fanout_limit, args.rounds)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("units")
    layers = {name: layout.layer(number, 0) for number, (name, _, _) in enumerate(UNITS, 1)}
    macro_layer = layout.layer(100, 0)
    die_layer = layout.layer(101, 0)
    top.shapes(die_layer).insert(db.Box(*die))

    counts = collections.Counter()
    unplaced = 0
    for instance, (master, x, y, orientation) in components.items():
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            raise SystemExit(f"handoff_picture: no LEF size for {master}")
        width, height = (round(value * units) for value in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if sizes[master][0] * sizes[master][1] > 100.0:
            top.shapes(macro_layer).insert(box)
            counts["macros"] += 1
            continue
        unit = label.get(instance)
        if unit is None:
            unplaced += 1
            unit = "other"
        top.shapes(layers[unit]).insert(box)
        counts[unit] += 1

    # Legend under the die, in two rows
    text_layer = layout.layer(102, 0)
    columns = (len(UNITS) + 1) // 2
    step = (die[2] - die[0]) // columns
    swatch = step // 10
    for number, (name, _, _) in enumerate(UNITS):
        x = die[0] + (number % columns) * step
        y = die[1] - (3 + 2 * (number // columns)) * swatch
        top.shapes(layers[name]).insert(db.Box(x, y, x + swatch, y + swatch))
        text = db.Text(name, db.Trans(x + swatch * 3 // 2, y + swatch // 2))
        text.halign = db.HAlign.HAlignLeft
        text.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)

    # Drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, _, colour in UNITS:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[name]).layer}/0@1"
        node.fill_color = node.frame_color = colour
        node.dither_pattern = 0
        node.name = name
        view.insert_layer(view.end_layers(), node)
    for layer, colour, width in ((macro_layer, 0x000000, 2), (die_layer, 0x404040, 1), (text_layer, 0x000000, 1)):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@1"
        node.frame_color = colour
        node.dither_pattern = 1
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.set_config("text-color", "#000000")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", str(swatch / units))
    height = round(args.width * (top.bbox().height()) / top.bbox().width())
    view.save_image(args.out, args.width, height)

    total = sum(counts[name] for name, _, _ in UNITS)
    print(f"handoff_picture: {args.out}, {args.width} x {height} px, {total} cells and {counts['macros']} macros")
    print(f"handoff_picture: {named} cells by name, {len(label) - named} by their nets, {unplaced} unreached and drawn as other")
    for name, _, colour in UNITS:
        print(f"  {name:<14} #{colour:06x} {counts[name]:>7} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
