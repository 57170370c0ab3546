#!/usr/bin/env python3
"""Power of a layout by part of the design and by Vt class, from a per-instance power table."""

import argparse
import os
import pathlib
import sys

import layout_cells

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
POWERS = ["internal", "switching", "leakage", "total"]
VT_ORDER = ["LVT", "SLVT", "RVT", "macro"]


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise SystemExit(f"power_breakdown: FAIL, {path} has columns {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise SystemExit(f"power_breakdown: FAIL, {path}:{number} has {len(fields)} fields")
            try:
                power[fields[0]] = (fields[1], [float(value) * 1e3 for value in fields[2:]])
            except ValueError:
                raise SystemExit(f"power_breakdown: FAIL, {path}:{number} has a value that is not a number")
    return power


def add(totals, key, area, values):
    entry = totals.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    entry[0] += 1
    entry[1] += area
    for index, value in enumerate(values):
        entry[2 + index] += value


def row(label, entry):
    return (f"{label:<36}{entry[0]:>9,d}{entry[1]:>12,.1f}" + "".join(f"{value:>11.3f}" for value in entry[2:]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="per-instance power table, in W")
    parser.add_argument("--def", dest="layout", required=True, help="the layout that the table was made of")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--tsv", help="where to write the table by part and Vt class")
    args = parser.parse_args()

    for path in (args.power, args.layout):
        if not pathlib.Path(path).is_file():
            print(f"power_breakdown: FAIL, no file at {path}")
            return 1
    cells, *_ = layout_cells.classify(args.layout, args.platform)
    power = read_power(args.power)

    # The table and the layout must hold the same instances of the same cells.
    missing = sorted(set(cells) - set(power))
    extra = sorted(set(power) - set(cells))
    changed = sorted(name for name in set(cells) & set(power) if cells[name]["master"] != power[name][0])
    if missing or extra or changed:
        print(f"power_breakdown: FAIL, {len(missing)} instances without power, {len(extra)} not in the layout, "
              f"{len(changed)} of another cell, e.g. {(missing + extra + changed)[:3]}")
        return 1

    by_part = {}
    by_vt = {}
    for name, cell in cells.items():
        values = power[name][1]
        add(by_part, cell["part"], cell["area"], values)
        add(by_part, ("vt", cell["part"], cell["vt"]), cell["area"], values)
        add(by_vt, cell["vt"], cell["area"], values)
        if cell["part"] != "macros":
            add(by_vt, "logic", cell["area"], values)
            add(by_vt, ("logic", cell["vt"]), cell["area"], values)
        if cell["part"] in layout_cells.CLOCK_PARTS:
            add(by_vt, "clock tree", cell["area"], values)

    header = f"{'part':<36}{'cells':>9}{'area um2':>12}" + "".join(f"{name + ' mW':>11}" for name in POWERS)
    print(header)
    for part in layout_cells.PARTS:
        if part in by_part:
            print(row(part, by_part[part]))
            for vt in VT_ORDER:
                if ("vt", part, vt) in by_part and part != "macros":
                    print(row(f"  {vt}", by_part[("vt", part, vt)]))
    print()
    print(row("clock tree, every part", by_vt["clock tree"]))
    print(row("outside the macros", by_vt["logic"]))
    for vt in VT_ORDER:
        if ("logic", vt) in by_vt:
            print(row(f"  {vt}", by_vt[("logic", vt)]))
    print(row("macros", by_vt["macro"]))
    total = [0, 0.0, 0.0, 0.0, 0.0, 0.0]
    for entry in (by_vt["logic"], by_vt["macro"]):
        total = [left + right for left, right in zip(total, entry)]
    print(row("design", total))

    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("part\tvt\tcells\tarea_um2\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
            for part in layout_cells.PARTS:
                for vt in ["all"] + VT_ORDER:
                    key = part if vt == "all" else ("vt", part, vt)
                    if key in by_part:
                        entry = by_part[key]
                        out.write("\t".join([part, vt, str(entry[0]), f"{entry[1]:.3f}"]
                                            + [f"{value:.4f}" for value in entry[2:]]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
