#!/usr/bin/env python3
"""Writes a copy of a netlist in which inputs of the cell that drives a clock gate's enable are tied low.

The gate is the one that clocks the named register. The inputs are named pins, or with --reset every
input that the reset logic's registers drive through buffers and inverters. The tie is the netlist's
own low tie net, so the copy differs from the netlist in those pins only. It serves as a known-bad input
for the gate-level tests.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", required=True, help="instance name of a register behind the gate")
    choice = parser.add_mutually_exclusive_group(required=True)
    choice.add_argument("--pin", help="input pins of the enable's driver to tie low, comma separated")
    choice.add_argument("--reset", action="store_true", help="tie low the inputs that carry the reset")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    cells = [(match, match.group(2), match.group(3).lstrip("\\"), dict(PIN.findall(match.group(4))))
             for match in INSTANCE.finditer(text)]
    by_name = {name: (match, master, pins) for match, master, name, pins in cells}
    driver_of = {}
    for match, master, name, pins in cells:
        for pin in ("Y", "GCLK", "L", "QN", "Q"):
            if pin in pins:
                driver_of[pins[pin]] = (match, master, name, pins)

    def source(net):
        driver = driver_of.get(net)
        while driver is not None and driver[1].startswith(("BUF", "INV")):
            driver = driver_of.get(driver[3].get("A"))
        return driver[2] if driver is not None else net

    if arguments.register not in by_name:
        print(f"mutate_netlist: FAIL, no register {arguments.register}")
        return 1
    clock = by_name[arguments.register][2].get("CLK")
    gate = driver_of.get(clock)
    if gate is None or not gate[1].startswith("ICG"):
        print(f"mutate_netlist: FAIL, {arguments.register} is not clocked by a gate")
        return 1
    enable = driver_of.get(gate[3].get("ENA"))
    if enable is None:
        print(f"mutate_netlist: FAIL, the enable of {gate[2]} has no driver")
        return 1
    if arguments.reset:
        tied = [pin for pin, net in enable[3].items() if pin != "Y" and source(net).startswith("u_reset.")]
    else:
        tied = arguments.pin.split(",")
    if not tied or any(pin not in enable[3] for pin in tied):
        print(f"mutate_netlist: FAIL, the enable of {gate[2]} has no driver with pins {','.join(tied) or 'of the reset'}")
        return 1
    ties = [pins["L"] for _, master, _, pins in cells if master.startswith("TIELO") and "L" in pins]
    if not ties:
        print("mutate_netlist: FAIL, the netlist has no low tie")
        return 1

    match = enable[0]
    mutated = match.group(0)
    for pin in tied:
        old = re.search(r"\.%s\s*\(\s*[^()]*?\s*\)" % pin, mutated)
        mutated = mutated[:old.start()] + f".{pin}({ties[0]})" + mutated[old.end():]
    with open(arguments.out, "w") as out:
        out.write(text[:match.start()] + mutated + text[match.end():])
    print(f"mutate_netlist: {enable[2]} ({enable[1]}) pins {','.join(tied)} tied low, the enable of {gate[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
