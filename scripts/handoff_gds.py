#!/usr/bin/env python3
"""Check the hand-off GDS against the final DEF: top cell, outline, instances, cell contents and layers."""

import argparse
import collections
import filecmp
import re
import sys

import klayout.db as db

# GDS numbers of the kit's routing and cut layers
LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90,
          "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}


def read_def(path):
    """Die area in um and the number of components of each master."""
    units = None
    die = None
    masters = collections.Counter()
    in_components = False
    with open(path) as lines:
        for line in lines:
            line = line.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.startswith("- "):
                masters[line.split()[2]] += 1
    if units is None or die is None or not masters:
        raise SystemExit(f"handoff_gds: FAIL {path} has no units, die area or components")
    return die, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--source", required=True, help="the merged GDS that sign-off reads")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="dma_shaper")
    parser.add_argument("--allow-empty", default=r"fake(ram|regfile).*")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    faults = []
    notes = []
    if not filecmp.cmp(args.gds, args.source, shallow=False):
        faults.append(f"{args.gds} differs from {args.source}")

    die, masters = read_def(args.def_file)
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        raise SystemExit(f"handoff_gds: FAIL top cells {tops}, expected {args.top}")
    top = layout.top_cell()
    box = top.dbbox()
    notes.append(f"{args.gds}: top cell {args.top}, {layout.cells()} cells, database unit {layout.dbu} um")
    notes.append(f"extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
                 f"die {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f} um")
    if box.left < die[0] - 1e-6 or box.bottom < die[1] - 1e-6 or box.right > die[2] + 1e-6 or box.top > die[3] + 1e-6:
        faults.append("layout extends beyond the die area")

    # Instances of each cell against the components of the DEF
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size()
    for master, count in sorted(masters.items()):
        if placed[master] != count:
            faults.append(f"{master}: {placed[master]} instances in the GDS, {count} components in the DEF")
    notes.append(f"{sum(masters.values())} components of {len(masters)} masters placed as in the DEF")

    # Cells without shapes
    allowed = re.compile(args.allow_empty)
    empty = sorted(name for name in masters if layout.cell(name) is not None and layout.cell(name).is_empty())
    missing = sorted(name for name in masters if layout.cell(name) is None)
    for name in missing:
        faults.append(f"{name} has no cell in the GDS")
    for name in empty:
        if allowed.fullmatch(name):
            notes.append(f"{name} is empty, as allowed for the memory macros without GDS")
        else:
            faults.append(f"{name} is empty")

    # Wires and vias, outside the cells, which carry some cuts of their own
    wiring = [cell for cell in layout.each_cell() if cell.name not in masters]
    found = []
    for name, number in LAYERS.items():
        index = layout.find_layer(number, 0)
        if index is None or not any(cell.shapes(index).size() for cell in wiring):
            faults.append(f"no wires or vias on {name} ({number}/0)")
        else:
            found.append(name)
    notes.append(f"wires and vias on {' '.join(found)}")

    with open(args.report, "w") as report:
        for line in notes + [f"FAIL {fault}" for fault in faults]:
            print(line)
            report.write(line + "\n")
        result = f"handoff_gds: {'FAIL' if faults else 'PASS'}"
        print(result)
        report.write(result + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
