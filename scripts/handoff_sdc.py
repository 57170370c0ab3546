#!/usr/bin/env python3
"""Write a mode's constraints without the sign-off helper, for the hand-off views."""

import argparse
import re
import sys

HELPER = re.compile(r"^\s*source\s+\S*/signoff/sdc\.tcl\s*$")
REFERENCE = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--latency", required=True, help="file name of the latency list, for the note")
    parser.add_argument("--drop", nargs="*", default=[], help="commands to leave out")
    args = parser.parse_args()

    lines = open(args.sdc).read().splitlines()
    clocks = {}
    left_out = f", without {' and '.join(args.drop)}" if args.drop else ""
    written = [f"# Written by scripts/handoff_sdc.py from {args.sdc}{left_out}"]
    for line in lines:
        if HELPER.match(line):
            written.append("# The layout is finished, so clocks are propagated. Port delays are given against the clock,")
            written.append(f"# and the mean arrival at each corner is listed in {args.latency}.")
            written.append("set_propagated_clock [all_clocks]")
            continue
        match = REFERENCE.match(line)
        if match:
            clocks[match.group(1)] = match.group(2)
            continue
        command = line.split()[0] if line.strip() else ""
        if command in args.drop:
            continue
        for name, clock in clocks.items():
            line = line.replace("{*}$" + name, f"-clock {clock}")
        written.append(line)

    # Anything of the helper left behind would need it at the reader.
    faults = []
    for number, line in enumerate(written, 1):
        code = line.split("#")[0]
        if re.search(r"\bsource\b|mean_clock_arrival|at_mean_arrival|clock_tree_built|clock_arrival", code):
            faults.append(f"line {number}: {line.strip()}")
        for name in clocks:
            if re.search(r"\$\{?" + name + r"\b", code):
                faults.append(f"line {number}: {line.strip()}")
    if faults:
        for fault in faults:
            print(f"handoff_sdc: FAIL {args.sdc} keeps the helper at {fault}", file=sys.stderr)
        return 1

    with open(args.out, "w") as out:
        out.write("\n".join(written) + "\n")
    print(f"handoff_sdc: {args.out} from {args.sdc}, reference of {', '.join(sorted(clocks.values())) or 'none'} "
          f"replaced, {', '.join(args.drop) or 'nothing'} left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
