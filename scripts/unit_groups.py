#!/usr/bin/env python3
"""Writes the layout region and unit of every logic cell of a DEF, one 'instance region unit' line each."""

import argparse
import collections
import sys

import units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    _, _, components, nets = units.read_def(arguments.def_file, "unit_groups")
    label, named = units.label_units(components, nets)
    counts = collections.Counter()
    with open(arguments.out, "w") as out:
        for instance, (master, *_) in sorted(components.items()):
            if units.PHYSICAL.match(master) or units.MACRO.match(master):
                continue
            # A cell that no net ties to a unit (a port buffer on a wide net, a tie cell) goes to the center.
            region = units.REGION_OF[label[instance]] if instance in label else "center"
            counts[region] += 1
            # The unit follows the region, for the floorplan check; it may hold a space.
            out.write(f"{instance} {region} {label.get(instance, 'other')}\n")
    print(f"unit_groups: {named} cells named, {sum(counts.values())} in all: "
          + ", ".join(f"{region} {counts[region]}" for region in units.REGIONS))
    if any(counts[region] == 0 for region in units.REGIONS):
        print("unit_groups: FAIL, a region has no cells")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
