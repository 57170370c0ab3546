#!/usr/bin/env python3
"""Write a mode's constraints without the sign-off helper, for the hand-off views."""

import argparse
import re
import sys

HELPER = re.compile(r"^\s*source\s+\S*/signoff/sdc\.tcl\s*$")
REFERENCE = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$")
CLOCK = re.compile(r"^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)(\s+-waveform\s+\{[^}]*\})?")
UNCERTAINTY = re.compile(r"^\s*set_clock_uncertainty\s+(-setup|-hold)\s+(\S+)\s+\[get_clocks\s+(\S+)\]\s*$")
LATENCY = re.compile(r"^latency (\S+) (\S+) (\S+) mean (\S+) early (\S+) late (\S+) ps, reference pin (\S+)$")


def read_latency(path, mode, corner):
    """Early and late arrival at the reference register of each clock, from a reference report."""
    found = {}
    passed = False
    with open(path) as lines:
        for line in lines:
            line = line.strip()
            match = LATENCY.match(line)
            if match:
                if match.group(1) != mode or match.group(2) != corner:
                    raise SystemExit(f"handoff_sdc: FAIL {path} is for {match.group(1)} {match.group(2)}, "
                                     f"not {mode} {corner}")
                found[match.group(3)] = match.group(4, 5, 6, 7)
            passed = passed or line == f"handoff_reference {mode} {corner}: PASS"
    if not passed or not found:
        raise SystemExit(f"handoff_sdc: FAIL {path} has no passed reference latency")
    return found


def port_clocks(clock, period, waveform, uncertainties, latency, corner):
    """Virtual clocks of the input and output delays, with the reference latency of the corner."""
    mean, early, late, pin = latency
    names = {"input": f"{clock}_inputs", "output": f"{clock}_outputs"}
    lines = [
        "",
        "# Port clocks",
        f"# The port delays count from the arrival of {clock} at the register nearest the mean",
        f"# ({pin}), {early} ps early and {late} ps late at {corner}",
        f"# ({mean} ps mean over the registers). Sign-off takes that arrival on the side of each path, late",
        "# for a late path and early for an early one, and the virtual clocks below carry it as latency.",
        "# A capture clock's early latency sets up and its late latency holds, so the output clock has the",
        "# two swapped.",
    ]
    for direction, minimum, maximum in (("input", early, late), ("output", late, early)):
        name = names[direction]
        lines.append(f"create_clock -name {name} -period {period}{waveform or ''}")
        lines.append(f"set_clock_latency -min {minimum} [get_clocks {name}]")
        lines.append(f"set_clock_latency -max {maximum} [get_clocks {name}]")
        for side, value in uncertainties:
            lines.append(f"set_clock_uncertainty {side} {value} [get_clocks {name}]")
    return names, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--reference", help="reference report of the mode and corner, whose latency is carried")
    parser.add_argument("--mode")
    parser.add_argument("--corner")
    parser.add_argument("--drop", nargs="*", default=[], help="commands to leave out")
    args = parser.parse_args()
    if args.reference and not (args.mode and args.corner):
        parser.error("--reference needs --mode and --corner")

    latencies = read_latency(args.reference, args.mode, args.corner) if args.reference else {}
    lines = open(args.sdc).read().splitlines()
    clocks = {}
    periods = {}
    uncertainties = {}
    left_out = f", without {' and '.join(args.drop)}" if args.drop else ""
    source = f" and the reference latency of {args.reference}" if args.reference else ""
    written = [f"# Written by scripts/handoff_sdc.py from {args.sdc}{source}{left_out}"]
    for line in lines:
        match = CLOCK.match(line)
        if match:
            periods[match.group(1)] = match.group(2, 3)
        match = UNCERTAINTY.match(line)
        if match:
            uncertainties.setdefault(match.group(3), []).append(match.group(1, 2))
        if HELPER.match(line):
            written.append("# The layout is finished, so the clock is propagated.")
            written.append("set_propagated_clock [get_clocks {" + " ".join(periods) + "}]")
            continue
        match = REFERENCE.match(line)
        if match:
            variable, clock = match.groups()
            if not latencies:
                clocks[variable] = clock
                continue
            if clock not in latencies or clock not in periods:
                raise SystemExit(f"handoff_sdc: FAIL no clock or reference latency for {clock}")
            names, block = port_clocks(clock, *periods[clock], uncertainties.get(clock, []), latencies[clock],
                                       args.corner)
            clocks[variable] = names
            written.extend(block)
            continue
        command = line.split()[0] if line.strip() else ""
        if command in args.drop:
            continue
        for variable, clock in clocks.items():
            if isinstance(clock, dict):
                clock = clock["output" if command == "set_output_delay" else "input"]
            line = line.replace("{*}$" + variable, f"-clock {clock}")
        written.append(line)

    # Anything of the helper left behind would need it at the reader.
    faults = []
    for number, line in enumerate(written, 1):
        code = line.split("#")[0]
        if re.search(r"\bsource\b|mean_clock_arrival|at_mean_arrival|clock_tree_built|clock_arrival", code):
            faults.append(f"line {number}: {line.strip()}")
        for variable in clocks:
            if re.search(r"\$\{?" + variable + r"\b", code):
                faults.append(f"line {number}: {line.strip()}")
    if faults:
        for fault in faults:
            print(f"handoff_sdc: FAIL {args.sdc} keeps the helper at {fault}", file=sys.stderr)
        return 1

    with open(args.out, "w") as out:
        out.write("\n".join(written) + "\n")
    carried = ", ".join(f"{clock} {early}/{late} ps" for clock, (_, early, late, _) in latencies.items())
    targets = sorted({name for clock in clocks.values()
                      for name in (clock.values() if isinstance(clock, dict) else [clock])})
    print(f"handoff_sdc: {args.out} from {args.sdc}, port delays against {', '.join(targets) or 'nothing'}"
          f"{f' with latency {carried}' if carried else ''}, {', '.join(args.drop) or 'nothing'} left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
