#!/usr/bin/env python3
"""Registers of a netlist by unit, and whether an RTL clock gate, an inferred one or none stands in front.

Each register's clock is traced back through buffers and inverters to the first clock gate or to the
clock port. With --leaves, every cell that drives a register's clock pin is listed with its kind and
whether it sits behind a gate, for the leaf clock power.
"""

import argparse
import collections
import re
import sys

import gate_level

UNITS = ["g_bank[0]", "g_bank[1]", "g_bank[2]", "g_lane[0]", "g_lane[1]", "u_cfg", "u_xbar", "u_alloc",
         "u_read_ingress", "u_write_ingress", "u_timebase", "u_reset"]
REGISTER = re.compile(r"^(SDFH|SDFL|DFF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|CKINV|INV|HB)")
OUTPUTS = {"Y", "GCLK", "Q", "QN", "H", "L", "CON", "SN"}


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return "other"


class ClockTrace:
    """Drivers of the nets of a flat netlist, and the gate or port at the root of each clock pin."""

    def __init__(self, netlist, clock_port):
        self.clock_port = clock_port
        self.driver = {}
        for instance in netlist.instances:
            for pin, bits in instance.pins.items():
                if pin in OUTPUTS:
                    for bit in bits:
                        self.driver[bit] = instance

    def root(self, net):
        """The clock gate nearest the pin (an instance) or the port name, and the buffers on the way;
        None where the trace breaks."""
        path = []
        while net != self.clock_port:
            instance = self.driver.get(net)
            if instance is None or len(path) > 64:
                return None, path
            if GATE.match(instance.cell):
                return instance, path
            if not BUFFER.match(instance.cell) or "A" not in instance.pins:
                return None, path
            path.append(instance)
            net = instance.pins["A"][0]
        return self.clock_port, path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clock", default="clk", help="clock port")
    parser.add_argument("--inferred-prefix", default="clockgate$", help="name prefix of inferred gates")
    parser.add_argument("--registers", help="write one line per register: name cell unit class gate")
    parser.add_argument("--leaves", help="write one line per clock pin driver: name cell kind class unit pins")
    arguments = parser.parse_args()

    netlist = gate_level.Netlist(arguments.netlist)
    trace = ClockTrace(netlist, arguments.clock)

    counts = collections.defaultdict(collections.Counter)
    gates = collections.defaultdict(set)
    leaf_pins = collections.defaultdict(list)
    broken = []
    tree = {}
    lines = []
    for instance in netlist.instances:
        if not REGISTER.match(instance.cell):
            continue
        name = gate_level.instance_name(instance.name)
        unit = unit_of(name)
        clock = instance.pins.get("CLK", [None])[0]
        root, path = trace.root(clock)
        if root is None:
            broken.append(name)
            continue
        if root == arguments.clock:
            kind, gate = "free", "-"
        else:
            gate = gate_level.instance_name(root.name)
            kind = "inferred" if gate.startswith(arguments.inferred_prefix) else "rtl"
            if kind == "inferred":
                gates[unit].add(gate)
        counts[unit]["registers"] += 1
        counts[unit][kind] += 1
        if clock in trace.driver:
            leaf_pins[trace.driver[clock].name].append((unit, kind))
        for depth, buffer in enumerate(path):
            tree[buffer.name] = ("free" if kind == "free" else "gated", depth == 0)
        if root != arguments.clock:
            tree[root.name] = ("gated", not path)
        lines.append(f"{name}\t{instance.cell}\t{unit}\t{kind}\t{gate}\n")

    if broken:
        print(f"register_units: FAIL, the clock of {len(broken)} registers does not trace to a gate or "
              f"{arguments.clock}, such as {broken[0]}")
        return 1
    if not lines:
        print("register_units: FAIL, no registers")
        return 1

    if arguments.registers:
        with open(arguments.registers, "w") as out:
            out.write("register\tcell\tunit\tclass\tgate\n")
            out.writelines(lines)
    if arguments.leaves:
        if not leaf_pins:
            print("register_units: FAIL, no clock pin has a driving cell")
            return 1
        cells = {instance.name: instance.cell for instance in netlist.instances}
        with open(arguments.leaves, "w") as out:
            out.write("driver\tcell\tkind\tclass\tleaf\tunit\tregisters\n")
            for driver, (kind, leaf) in sorted(tree.items()):
                cell = cells[driver]
                pins = leaf_pins.get(driver, [])
                unit = collections.Counter(u for u, _ in pins).most_common(1)[0][0] if pins else "-"
                out.write(f"{gate_level.instance_name(driver)}\t{cell}\t{'gate' if GATE.match(cell) else 'buffer'}\t"
                          f"{kind}\t{int(leaf)}\t{unit}\t{len(pins)}\n")

    header = f"{'unit':<16} {'registers':>9} {'rtl gate':>9} {'inferred':>9} {'free':>7} {'gates':>6}"
    print(header)
    total = collections.Counter()
    all_gates = set()
    for unit in UNITS + ["other"]:
        if unit not in counts:
            continue
        row = counts[unit]
        total.update(row)
        all_gates |= gates[unit]
        print(f"{unit:<16} {row['registers']:>9} {row['rtl']:>9} {row['inferred']:>9} {row['free']:>7} "
              f"{len(gates[unit]):>6}")
    print(f"{'all':<16} {total['registers']:>9} {total['rtl']:>9} {total['inferred']:>9} {total['free']:>7} "
          f"{len(all_gates):>6}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
