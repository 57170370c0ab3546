#!/usr/bin/env python3
"""Check the hand-off netlists: copies of the final and synthesized netlists with the abstract's ports."""

import argparse
import filecmp
import re
import sys
import tomllib

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")


def ports(path, top):
    """Port bits of the top module, each with its direction."""
    found = {}
    inside = False
    with open(path) as lines:
        for line in lines:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            if re.match(r"^\s*(wire|assign|endmodule)\b", line):
                break
            match = DECLARATION.match(line)
            if not match:
                continue
            direction, high, low, names = match.groups()
            for name in (name.strip() for name in names.split(",")):
                if high is None:
                    found[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        found[f"{name}[{bit}]"] = direction
    return found


def lef_pins(path, top):
    pins = {}
    macro = None
    pin = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro == top and words[0] == "PIN":
                pin = words[1]
            elif macro == top and pin and words[0] == "DIRECTION":
                pins[pin] = words[1].lower()
            elif macro == top and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                pins.pop(pin, None)
                pin = None
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", nargs=2, metavar=("COPY", "SOURCE"), required=True)
    parser.add_argument("--synth", nargs=2, metavar=("COPY", "SOURCE"), required=True)
    parser.add_argument("--signoff", required=True, help="sign-off configuration that names the synthesized netlist")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", default="dma_shaper")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    faults = []
    notes = []
    for copy, source in (args.final, args.synth):
        if not filecmp.cmp(copy, source, shallow=False):
            faults.append(f"{copy} differs from {source}")

    # The equivalence check of sign-off starts from the netlist that its configuration names.
    with open(args.signoff, "rb") as config:
        named = tomllib.load(config).get("files", {}).get("synth")
    if named != args.synth[1]:
        faults.append(f"{args.signoff} names {named} as the synthesized netlist, not {args.synth[1]}")
    else:
        notes.append(f"{args.synth[1]} is the synthesized netlist that {args.signoff} names")

    final = ports(args.final[0], args.top)
    synth = ports(args.synth[0], args.top)
    pins = lef_pins(args.lef, args.top)
    if not final or not synth or not pins:
        faults.append(f"no ports found: final {len(final)}, synthesized {len(synth)}, abstract {len(pins)}")
    port_faults = len(faults)
    for name, other in (("synthesized netlist", synth), ("abstract", pins)):
        for port in sorted(set(final) - set(other)):
            faults.append(f"{port} of the final netlist is missing in the {name}")
        for port in sorted(set(other) - set(final)):
            faults.append(f"{port} of the {name} is missing in the final netlist")
        for port in sorted(set(final) & set(other)):
            if final[port] != other[port]:
                faults.append(f"{port} is {final[port]} in the final netlist and {other[port]} in the {name}")
    inputs = sum(1 for direction in final.values() if direction == "input")
    notes.append(f"{args.final[0]}: {len(final)} ports ({inputs} in, {len(final) - inputs} out)")
    if len(faults) == port_faults:
        notes.append(f"the same ports with the same directions in {args.synth[0]} and {args.lef}")

    with open(args.report, "w") as report:
        for line in notes + [f"FAIL {fault}" for fault in faults]:
            print(line)
            report.write(line + "\n")
        result = f"handoff_netlists: {'FAIL' if faults else 'PASS'}"
        print(result)
        report.write(result + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
