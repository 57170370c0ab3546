#!/usr/bin/env python3
"""Picture of the placed cells of a DEF, coloured by unit, with the macros outlined."""

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

from units import PHYSICAL, label_units, read_def, read_sizes
from units import UNITS as UNIT_TABLE

# Units with their colours
UNITS = [(name, pattern, colour) for name, pattern, colour, _ in UNIT_TABLE]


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
    units, die, components, nets = read_def(args.def_file, "handoff_picture")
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
