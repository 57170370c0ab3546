#!/usr/bin/env python3
"""Leakage of a layout by Vt class and by part of the design, at each corner that a table is given for."""

import argparse
import os
import pathlib
import sys

import layout_cells

VT_ORDER = ["LVT", "SLVT", "RVT"]


def read_leakage(path):
    leakage = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "leakage_w"]:
            raise SystemExit(f"leakage: FAIL, {path} has columns {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                leakage[fields[0]] = (fields[1], float(fields[2]) * 1e3)
            except (IndexError, ValueError):
                raise SystemExit(f"leakage: FAIL, {path}:{number} is not instance, cell and leakage")
    return leakage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="per-instance tables whose names end in their corner, e.g. leakage_SS.tsv")
    parser.add_argument("--def", dest="layout", required=True, help="the layout that the tables were made of")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()

    for path in [args.layout] + args.tables:
        if not pathlib.Path(path).is_file():
            print(f"leakage: FAIL, no file at {path}")
            return 1
    cells, *_ = layout_cells.classify(args.layout, args.platform)

    corners = []
    sums = {}
    for path in args.tables:
        corner = pathlib.Path(path).stem.split("_")[-1]
        corners.append(corner)
        leakage = read_leakage(path)
        if set(leakage) != set(cells):
            print(f"leakage: FAIL, {path} has {len(set(leakage) - set(cells))} instances that the layout has not, "
                  f"and lacks {len(set(cells) - set(leakage))}")
            return 1
        for name, cell in cells.items():
            if leakage[name][0] != cell["master"]:
                print(f"leakage: FAIL, {name} is {leakage[name][0]} in {path} and {cell['master']} in the layout")
                return 1
            value = leakage[name][1]
            keys = [("part", cell["part"]), ("part vt", cell["part"], cell["vt"])]
            keys += [("total",)] + ([("macros",)] if cell["part"] == "macros" else
                                    [("logic",), ("logic vt", cell["vt"])])
            for key in keys:
                sums.setdefault(key, {}).setdefault(corner, 0.0)
                sums[key][corner] += value

    def line(label, key):
        values = sums.get(key, {})
        return f"{label:<36}" + "".join(f"{values.get(corner, 0.0):>12.4f}" for corner in corners)

    print(f"{'leakage, mW':<36}" + "".join(f"{corner:>12}" for corner in corners))
    print(line("outside the macros", ("logic",)))
    for vt in VT_ORDER:
        if ("logic vt", vt) in sums:
            print(line(f"  {vt}", ("logic vt", vt)))
    print(line("macros (typical view at every corner)", ("macros",)))
    print(line("design", ("total",)))
    print()
    print(f"{'by part, mW':<36}" + "".join(f"{corner:>12}" for corner in corners))
    for part in layout_cells.PARTS:
        if part == "macros" or ("part", part) not in sums:
            continue
        print(line(part, ("part", part)))
        for vt in VT_ORDER:
            if ("part vt", part, vt) in sums:
                print(line(f"  {vt}", ("part vt", part, vt)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
