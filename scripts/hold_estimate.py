#!/usr/bin/env python3
"""Hold slack moved by extraction against the placement and global routing estimates, per endpoint."""

import argparse
import math
import pathlib
import sys

COLUMNS = ["mode", "endpoint", "cell", "pin", "corner", "placement_ps", "global_ps", "extracted_ps"]
PERCENTILES = [0.1, 1, 5, 50, 95, 99, 99.9]
NEAR_PS = 60.0
DECIDED_PS = (0.0, 25.0)
KINDS = ["register D", "scan-in", "scan enable", "macro input", "gate enable", "port", "other"]


def kind_of(cell, pin):
    if cell == "port":
        return "port"
    if cell.startswith("fakeram") or cell.startswith("fakeregfile"):
        return "macro input"
    if cell.startswith("ICG"):
        return "gate enable"
    if cell.startswith(("DFF", "SDF")):
        return {"D": "register D", "SI": "scan-in", "SE": "scan enable"}.get(pin, "other")
    return "other"


def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise SystemExit(f"hold_estimate: FAIL, {path} has columns {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise SystemExit(f"hold_estimate: FAIL, {path}:{number} has {len(fields)} fields")
            row = dict(zip(COLUMNS, fields))
            for key in ("placement_ps", "global_ps", "extracted_ps"):
                try:
                    row[key] = None if row[key] == "NA" else float(row[key])
                except ValueError:
                    raise SystemExit(f"hold_estimate: FAIL, {path}:{number} has {key} {row[key]!r}")
            row["kind"] = kind_of(row["cell"], row["pin"])
            rows.append(row)
    if not rows:
        raise SystemExit(f"hold_estimate: FAIL, {path} has no endpoints")
    return rows


def percentile(ordered, share):
    position = (len(ordered) - 1) * share / 100.0
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def statistics(values):
    ordered = sorted(values)
    count = len(ordered)
    mean = sum(ordered) / count
    deviation = math.sqrt(sum((value - mean) ** 2 for value in ordered) / (count - 1)) if count > 1 else 0.0
    return [count, mean, deviation] + [percentile(ordered, share) for share in PERCENTILES] + [ordered[0], ordered[-1]]


HEADER = ["count", "mean", "std"] + [f"p{share:g}" for share in PERCENTILES] + ["min", "max"]


def print_table(title, groups):
    print(title)
    print(f"  {'':<34}" + "".join(f"{name:>8}" for name in HEADER))
    for label, values in groups:
        if not values:
            print(f"  {label:<34}{0:>8}")
            continue
        figures = statistics(values)
        print(f"  {label:<34}{figures[0]:>8d}" + "".join(f"{value:>8.2f}" for value in figures[1:]))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="endpoint tables of the layout script, one per mode")
    parser.add_argument("--near", help="where to write the endpoints under 60 ps in any estimate")
    args = parser.parse_args()

    rows = []
    for path in args.tables:
        if not pathlib.Path(path).is_file():
            print(f"hold_estimate: FAIL, no table at {path}")
            return 1
        rows += read_table(path)

    missing = [row for row in rows if None in (row["placement_ps"], row["global_ps"], row["extracted_ps"])]
    if missing:
        print(f"hold_estimate: {len(missing)} endpoint rows are timed in one or two of the three only, left out")
        for row in missing[:10]:
            print(f"  {row['mode']} {row['corner']} {row['endpoint']}")
    rows = [row for row in rows if row not in missing] if missing else rows

    # Endpoints near hold
    near = [row for row in rows if min(row["placement_ps"], row["global_ps"], row["extracted_ps"]) < NEAR_PS]
    if args.near:
        with open(args.near, "w") as out:
            out.write("mode\tendpoint\tkind\tcorner\tplacement_ps\tglobal_ps\textracted_ps\n")
            for row in sorted(near, key=lambda row: row["extracted_ps"]):
                out.write(f"{row['mode']}\t{row['endpoint']}\t{row['kind']}\t{row['corner']}\t"
                          f"{row['placement_ps']:.2f}\t{row['global_ps']:.2f}\t{row['extracted_ps']:.2f}\n")
    print(f"hold_estimate: {len(rows)} endpoint rows, {len(near)} under {NEAR_PS:g} ps in an estimate or extracted")
    print("Differences in ps, extracted minus estimate; a negative value is slack that extraction took away.")
    print()

    low, high = DECIDED_PS
    for mode in sorted({row["mode"] for row in rows}):
        for corner in sorted({row["corner"] for row in rows if row["mode"] == mode}):
            chosen = [row for row in rows if row["mode"] == mode and row["corner"] == corner]
            for estimate, label in (("placement_ps", "placement"), ("global_ps", "global routing")):
                groups = [("every endpoint", [row["extracted_ps"] - row[estimate] for row in chosen])]
                for kind in KINDS:
                    values = [row["extracted_ps"] - row[estimate] for row in chosen if row["kind"] == kind]
                    if values:
                        groups.append((kind, values))
                decided = [row for row in chosen if low <= row[estimate] <= high]
                groups.append((f"estimate {low:g} to {high:g} ps",
                               [row["extracted_ps"] - row[estimate] for row in decided]))
                for kind in KINDS:
                    values = [row["extracted_ps"] - row[estimate] for row in decided if row["kind"] == kind]
                    if values:
                        groups.append((f"  {kind}", values))
                print_table(f"{mode} {corner}, extracted minus {label}", groups)

    # Worst slack in each
    for mode in sorted({row["mode"] for row in rows}):
        for corner in sorted({row["corner"] for row in rows if row["mode"] == mode}):
            chosen = [row for row in rows if row["mode"] == mode and row["corner"] == corner]
            worst = [min(row[key] for row in chosen) for key in ("placement_ps", "global_ps", "extracted_ps")]
            under = [sum(1 for row in chosen if row[key] < 0) for key in ("placement_ps", "global_ps", "extracted_ps")]
            print(f"{mode} {corner} worst hold: placement {worst[0]:.2f}, global routing {worst[1]:.2f}, "
                  f"extracted {worst[2]:.2f} ps; endpoints below 0: {under[0]}, {under[1]}, {under[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
