#!/usr/bin/env python3
"""Clock arrival list and manifest of the hand-off views, from the reports of their checks."""

import argparse
import hashlib
import os
import re
import sys

CHECKS = {
    "handoff_gds": "the file that sign-off reads, with one top cell, the outline, the instances of the DEF, "
                   "no empty cell but the macros, wires and vias",
    "handoff_lef": "read back in a fresh session, every pin on its planned edge and layer, pin counts by edge, "
                   "M1 to M7 closed, M9 supply pins clear",
    "handoff_pins": "outline and every pin's direction, layer and shapes equal to those of release 1.1",
    "handoff_netlists": "copies of the files that sign-off reads, with the same ports as each other and the abstract",
    "handoff_reference": "final netlist timed with the flow's constraints as in sign-off, with no SDC warning: "
                         "port slacks and reference latency",
    "handoff_timing": "read back on the final netlist with no SDC warning, every loaded net annotated and every "
                      "cell linked",
    "handoff_sdc": "port slacks under the hand-off constraints alone within the tolerance of those under the "
                   "flow's constraints, either way",
    "handoff_model": "Liberty read back in a wrapper with the final netlist's ports and timed at every port",
    "handoff_view": "port slacks of the Liberty view against the final netlist's, signed: optimistic and "
                    "pessimistic within their bounds",
}


def result(path):
    """The check's name, its qualifiers and PASS or FAIL, from the result line of its report."""
    if not os.path.exists(path):
        return None
    found = [re.match(r"^(handoff_\w+)(.*): (PASS|FAIL)$", line.strip()) for line in open(path)]
    found = [match for match in found if match]
    return found[-1].groups() if len(found) == 1 else None


def latency(args):
    rows = []
    for path in args.reports:
        found = [line.split() for line in open(path) if line.startswith("latency ")]
        if result(path) is None or result(path)[2] != "PASS" or not found:
            print(f"handoff_manifest: FAIL {path} has no passed reference latency", file=sys.stderr)
            return 1
        for words in found:
            # latency MODE CORNER CLOCK mean VALUE early VALUE late VALUE ps, reference pin PIN
            rows.append((words[1], words[2], words[3], words[5], words[7], words[9], words[-1]))
    with open(args.out, "w") as out:
        out.write("# Clock arrival at the registers of dma_shaper, on the final netlist with the hand-off parasitics:\n")
        out.write("# the mean over the registers, and the early and late arrival at the reference register, from\n")
        out.write("# which the port delays count. The hand-off SDC of each mode and corner carries the latter.\n")
        out.write(f"{'mode':<6} {'corner':<6} {'clock':<9} {'mean_ps':>8} {'early_ps':>8} {'late_ps':>8}  reference_pin\n")
        for mode, corner, clock, mean, early, late, pin in rows:
            out.write(f"{mode:<6} {corner:<6} {clock:<9} {mean:>8} {early:>8} {late:>8}  {pin}\n")
    print(f"handoff_manifest: {args.out}, {len(rows)} arrivals")
    return 0


def manifest(args):
    faults = []
    rows = []
    used = {}
    for kind, path, *reports in args.view:
        if not os.path.exists(path):
            faults.append(f"{kind} {path} is missing")
            continue
        if not reports:
            faults.append(f"{kind} {path} has no check")
        for report in reports:
            found = result(report)
            if found is None:
                faults.append(f"{report} has no result")
            elif found[2] != "PASS":
                faults.append(f"{report}: {found[0]}{found[1]} failed")
            else:
                used[report] = found[0]
        digest = hashlib.sha256()
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
        checks = ", ".join(os.path.splitext(os.path.basename(report))[0] for report in reports)
        rows.append(f"{kind:<8} {os.path.basename(path):<24} {os.path.getsize(path):>11}  "
                    f"{digest.hexdigest()[:16]}  {checks}")
    if faults:
        for fault in faults:
            print(f"handoff_manifest: FAIL {fault}", file=sys.stderr)
        return 1
    with open(args.out, "w") as out:
        out.write("Hand-off views of dma_shaper and the checks they passed, with the reports in checks/\n\n")
        out.write(f"{'view':<8} {'file':<24} {'bytes':>11}  {'sha256 (start)':<16}  checks\n")
        out.write("\n".join(rows) + "\n\n")
        for name in sorted(set(used.values())):
            out.write(f"{name:<18} {CHECKS[name]}\n")
    print(f"handoff_manifest: {args.out}, {len(args.view)} views, all {len(used)} checks passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    arrival = commands.add_parser("latency")
    arrival.add_argument("--out", required=True)
    arrival.add_argument("reports", nargs="+")
    listing = commands.add_parser("manifest")
    listing.add_argument("--out", required=True)
    listing.add_argument("--view", nargs="+", action="append", required=True, metavar="KIND FILE REPORT")
    args = parser.parse_args()
    return latency(args) if args.command == "latency" else manifest(args)


if __name__ == "__main__":
    sys.exit(main())
