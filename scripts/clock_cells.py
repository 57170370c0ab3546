#!/usr/bin/env python3
"""Clock tree cells of a layout by part and by cell, the fanout of the leaf buffers and the sinks under each tap."""

import argparse
import os
import pathlib
import sys

import layout_cells


def spread(values):
    if not values:
        return "none"
    return f"{min(values)} / {sum(values) / len(values):.1f} / {max(values)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()

    if not pathlib.Path(args.layout).is_file():
        print(f"clock_cells: FAIL, no layout at {args.layout}")
        return 1
    cells, masters, components, outputs, loads = layout_cells.classify(args.layout, args.platform)
    tree = {name: cell for name, cell in cells.items() if cell["part"] in layout_cells.CLOCK_PARTS}
    if not tree:
        print("clock_cells: FAIL, the layout has no clock tree cells")
        return 1

    def fanout(name):
        return sum(len(loads[net]) for net in outputs.get(name, []))

    # Cells by part
    print(f"{'part':<30}{'cells':>7}{'area um2':>10}{'fanout min / mean / max':>26}")
    for part in layout_cells.CLOCK_PARTS:
        names = [name for name, cell in tree.items() if cell["part"] == part]
        if names:
            print(f"{part:<30}{len(names):>7,d}{sum(tree[name]['area'] for name in names):>10.1f}"
                  f"{spread([fanout(name) for name in names]):>26}")
    print(f"{'all':<30}{len(tree):>7,d}{sum(cell['area'] for cell in tree.values()):>10.1f}")
    print()

    # Cells by master within each part
    print(f"{'part':<30}{'cell':<24}{'Vt':<6}{'cells':>7}{'area um2':>10}{'fanout min / mean / max':>26}")
    for part in layout_cells.CLOCK_PARTS:
        by_master = {}
        for name, cell in tree.items():
            if cell["part"] == part:
                by_master.setdefault(cell["master"], []).append(name)
        for master, names in sorted(by_master.items()):
            print(f"{part:<30}{layout_cells.base_of(master):<24}{layout_cells.vt_of(master):<6}{len(names):>7,d}"
                  f"{sum(tree[name]['area'] for name in names):>10.1f}{spread([fanout(name) for name in names]):>26}")
    print()

    # Leaves by the tree that they belong to
    # The tree builder names a leaf after the net that it was built on: a tap net or a clock gate's output.
    gated = [name for name, cell in tree.items() if cell["part"] == "clock local leaves" and "_clknet_tap_" not in name]
    tapped = [name for name, cell in tree.items() if cell["part"] == "clock local leaves" and "_clknet_tap_" in name]
    for label, names in (("leaves on clock gate outputs", gated), ("leaves on tap trees", tapped)):
        by_master = {}
        for name in names:
            by_master[tree[name]["master"]] = by_master.get(tree[name]["master"], 0) + 1
        print(f"{label}: {len(names)}, fanout {spread([fanout(name) for name in names])}; "
              + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())))
    print()

    # Sinks under each tap, through buffers and clock gates
    print(f"{'tap':<22}{'registers':>10}{'macro pins':>11}{'gates':>7}{'buffers':>9}{'cells to a register':>21}")
    counted = set()
    for tap in sorted(name for name in tree if tree[name]["part"] == "clock taps"):
        registers = macro_pins = gates = buffers = 0
        depths = []
        stack = [(net, 1) for net in outputs.get(tap, [])]
        while stack:
            net, depth = stack.pop()
            for instance, pin in loads[net]:
                if instance == "PIN":
                    continue
                master = components[instance]
                base = layout_cells.base_of(master)
                if layout_cells.is_clock_sink(components, masters, instance, pin):
                    counted.add((instance, pin))
                    if masters[master]["block"]:
                        macro_pins += 1
                    else:
                        registers += 1
                        depths.append(depth)
                elif base.startswith("ICG") and pin == "CLK":
                    gates += 1
                    stack += [(net, depth + 1) for net in outputs.get(instance, [])]
                elif base.startswith("BUF") and pin == "A":
                    buffers += 1
                    stack += [(net, depth + 1) for net in outputs.get(instance, [])]
        print(f"{tap:<22}{registers:>10,d}{macro_pins:>11,d}{gates:>7,d}{buffers:>9,d}{spread(depths):>21}")
    sinks = {(instance, pin) for net in loads for instance, pin in loads[net]
             if layout_cells.is_clock_sink(components, masters, instance, pin)}
    outside = sinks - counted
    print(f"clock sinks in the layout {len(sinks):,d}, under the taps {len(counted):,d}")
    if outside:
        print(f"clock_cells: FAIL, {len(outside)} clock sinks hang under no tap, e.g. {sorted(outside)[:3]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
