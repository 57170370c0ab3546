#!/usr/bin/env python3
"""Judges the routed layout's check reports, item by item, against the project's pending list."""

import argparse
import pathlib
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast", "typical")

# Report line, pending key, and whether a value above zero or below zero fails
ITEMS = (
    [(f"unmatched_constraints_{mode}", "layout-constraints", "count") for mode in MODES]
    + [(f"unconstrained_endpoints_{mode}", "layout-unconstrained", "count") for mode in MODES]
    + [("illegal_macros", "layout-macros", "count"),
       ("unconnected_supply", "layout-supply", "count"),
       ("unrouted_nets", "layout-unrouted", "count"),
       ("router_violations", "layout-drc", "count")]
    + [(f"setup_slack_{mode}_{corner}", "layout-setup", "slack") for mode in MODES for corner in CORNERS]
    + [(f"hold_slack_{mode}_{corner}", "layout-hold", "slack") for mode in MODES for corner in CORNERS]
)


def pending_items(path):
    # Own rows carry a key without a colon
    items = {}
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            if ":" not in key:
                items[key] = reason.strip()
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder with checks_MODE.rpt")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    values = {}
    for mode in MODES:
        path = pathlib.Path(arguments.reports) / f"checks_{mode}.rpt"
        if not path.exists():
            print(f"FAIL {path} is missing")
            return 1
        for line in path.read_text().splitlines():
            fields = line.split()
            if len(fields) != 2:
                print(f"FAIL unparsed line in {path}: {line}")
                return 1
            values[fields[0]] = fields[1]

    pending = pending_items(pathlib.Path(arguments.pending))
    failed = 0
    for mode in MODES:
        name = f"unread_inputs_{mode}"
        if name not in values:
            print(f"FAIL {name}: not in the reports")
            failed += 1
        elif values[name] != "0":
            print(f"note {name} {values[name]}: input ports that drive nothing, not counted as unconstrained endpoints")
    for name, key, kind in ITEMS:
        if name not in values:
            print(f"FAIL {name}: not in the reports")
            failed += 1
            continue
        try:
            value = float(values[name])
        except ValueError:
            print(f"FAIL {name}: {values[name]} is not a number")
            failed += 1
            continue
        bad = value > 0 if kind == "count" else value < 0
        if not bad:
            print(f"pass {name} {values[name]}")
        elif key in pending:
            print(f"OPEN {name} {values[name]}: pending as {key}, {pending[key]}")
        else:
            print(f"FAIL {name} {values[name]}")
            failed += 1
    print("check_layout: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
