#!/usr/bin/env python3
"""Registers' power of a sign-off power table by unit and by gated or free clock, with the internal power
split into the clock pin's share and the data's share, and the switching power of the clock cells.

The clock pin's share is the Liberty energy of one clock cycle with D steady, at the given leaf slew,
times the clock pin's cycle rate from the activity file. The rest of the internal power is the data's.
"""

import argparse
import collections
import re
import sys

import liberty

UNITS = ["g_bank[0]", "g_bank[1]", "g_bank[2]", "g_lane[0]", "g_lane[1]", "u_cfg", "u_xbar", "u_alloc",
         "u_read_ingress", "u_write_ingress", "u_timebase", "u_reset"]
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')


def read_tsv(path):
    with open(path) as lines:
        header = next(lines).rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in lines]


def read_activity(path, pins):
    rates = {}
    with open(path) as lines:
        for line in lines:
            match = ACTIVITY.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                if name in pins:
                    rates[name] = float(match.group(2))
    return rates


def states(when):
    """Pin values of a 'when' product term such as (D * !SE * !QN)."""
    values = {}
    for word in re.findall(r"!?\w+", when):
        values[word.lstrip("!")] = not word.startswith("!")
    return values


def clock_energy(cell, slew, steady):
    """Clock pin energy per cycle (rise plus fall), fJ, by supply pin: the mean over the functional
    states (SE low) where D equals the stored value (steady) or differs from it."""
    sums = collections.defaultdict(list)
    for group in cell.child("pin", "CLK").children("internal_power"):
        when = group.value("when", "")
        if "+" in when:
            continue
        state = states(when)
        if state.get("SE", False) or "D" not in state or "QN" not in state:
            continue
        # QN is the complement of the stored bit.
        if (state["D"] != state["QN"]) != steady:
            continue
        energy = sum(liberty.lookup(table, slew) for table in group.groups if table.kind in ("rise_power",
                                                                                         "fall_power"))
        sums[group.value("related_pg_pin")].append(energy)
    if not sums:
        raise KeyError(f"{cell.name}: no clock pin power by state")
    return {supply: sum(values) / len(values) for supply, values in sums.items()}


def output_energy(cell, slew, load):
    """Energy of the output's internal tables for one toggle (mean of rise and fall), fJ, by supply."""
    pin = next(p for p in cell.children("pin") if p.value("direction") == "output")
    energies = {}
    for group in pin.children("internal_power"):
        tables = [liberty.lookup(t, slew, load) for t in group.groups if t.kind in ("rise_power", "fall_power")]
        energies[group.value("related_pg_pin")] = sum(tables) / len(tables)
    return energies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="per-instance power table (instances.tsv)")
    parser.add_argument("--activity", required=True, help="per-pin toggle rates (activity.tcl)")
    parser.add_argument("--registers", required=True, help="register_units.py --registers output")
    parser.add_argument("--clock-cells", required=True, help="register_units.py --leaves output")
    parser.add_argument("--liberty", nargs="+", required=True, help="TT Liberty files with the registers")
    parser.add_argument("--slew", type=float, default=25.0, help="leaf clock slew, ps, where --slews has none")
    parser.add_argument("--slews", help="per clock pin slews, 'pin rise fall' in ps (leaf_slews.tcl)")
    parser.add_argument("--load", type=float, default=1.44, help="output load for the toggle energy, fF")
    parser.add_argument("--tsv", help="write the per-register split")
    arguments = parser.parse_args()

    registers = {row["register"]: row for row in read_tsv(arguments.registers)}
    power = {row["instance"]: row for row in read_tsv(arguments.power)}
    missing = [name for name in registers if name not in power]
    if missing:
        print(f"register_power: FAIL, {len(missing)} registers have no power row, such as {missing[0]}")
        return 1
    pins = {f"{name}.{pin}" for name in registers for pin in ("CLK", "QN")}
    rates = read_activity(arguments.activity, pins)
    unrated = [name for name in registers if f"{name}.CLK" not in rates]
    if unrated:
        print(f"register_power: FAIL, {len(unrated)} register clock pins have no activity, such as {unrated[0]}")
        return 1

    cells = liberty.cells(arguments.liberty, sorted({row["cell"] for row in registers.values()}))
    print(f"Liberty per cell at {arguments.slew:g} ps clock slew, fJ (VDD / VSS groups)")
    energy = {}
    for name, cell in sorted(cells.items()):
        steady = clock_energy(cell, arguments.slew, True)
        capture = clock_energy(cell, arguments.slew, False)
        toggle = output_energy(cell, arguments.slew, arguments.load)
        energy[name] = sum(steady.values())
        print(f"  {name:<22} CLK cap {float(cell.child('pin', 'CLK').value('capacitance')):.3f} fF; "
              f"clock cycle, D steady {steady['VDD']:.3f} / {steady['VSS']:.3f}; "
              f"clock cycle, D new {capture['VDD']:.3f} / {capture['VSS']:.3f}; "
              f"output toggle at {arguments.load:g} fF {toggle['VDD']:.3f} / {toggle['VSS']:.3f}")

    slews = {}
    if arguments.slews:
        with open(arguments.slews) as lines:
            for line in lines:
                pin, rise, fall = line.split()
                slews[pin.rsplit("/", 1)[0]] = (float(rise) + float(fall)) / 2
        unslewed = [name for name in registers if name not in slews]
        if unslewed:
            print(f"register_power: FAIL, {len(unslewed)} registers have no clock slew, such as {unslewed[0]}")
            return 1
        print(f"Clock pin slews from {arguments.slews}, mean {sum(slews.values()) / len(slews):.1f} ps")
    cached = {}

    def steady_energy(cell, slew):
        key = (cell, round(slew * 2) / 2)
        if key not in cached:
            cached[key] = sum(clock_energy(cells[cell], key[1], True).values())
        return cached[key]

    totals = collections.defaultdict(lambda: collections.defaultdict(float))
    out = open(arguments.tsv, "w") if arguments.tsv else None
    if out:
        out.write("register\tcell\tunit\tclass\tclock_cycles_per_s\toutput_toggles_per_s\tinternal_w\t"
                  "clock_pin_w\tdata_w\tswitching_w\tleakage_w\n")
    for name, row in registers.items():
        cycles = rates[f"{name}.CLK"] / 2
        toggles = rates.get(f"{name}.QN", 0.0)
        internal = float(power[name]["internal_w"])
        switching = float(power[name]["switching_w"])
        leakage = float(power[name]["leakage_w"])
        per_cycle = steady_energy(row["cell"], slews[name]) if slews else energy[row["cell"]]
        clock_pin = per_cycle * 1e-15 * cycles
        kind = "free" if row["class"] == "free" else "gated"
        for key in (row["unit"], kind, "all"):
            group = totals[key]
            group["registers"] += 1
            group["internal"] += internal
            group["switching"] += switching
            group["leakage"] += leakage
            group["clock_pin"] += clock_pin
            group["cycles"] += cycles
            group["toggles"] += toggles
        if out:
            out.write(f"{name}\t{row['cell']}\t{row['unit']}\t{kind}\t{cycles:.6g}\t{toggles:.6g}\t{internal:.6g}\t"
                      f"{clock_pin:.6g}\t{internal - clock_pin:.6g}\t{switching:.6g}\t{leakage:.6g}\n")
    if out:
        out.close()

    frequency = max(rates[f"{name}.CLK"] for name in registers) / 2
    print(f"\nRegisters' power, mW (clock {frequency / 1e9:.4f} GHz from the activity file)")
    print(f"{'group':<16} {'regs':>6} {'internal':>9} {'clock pin':>9} {'data':>8} {'switching':>9} "
          f"{'leakage':>8} {'clock on':>8} {'Q toggle':>8}")
    for key in UNITS + ["other", "gated", "free", "all"]:
        if key not in totals:
            continue
        group = totals[key]
        print(f"{key:<16} {int(group['registers']):>6} {1e3 * group['internal']:>9.3f} "
              f"{1e3 * group['clock_pin']:>9.3f} {1e3 * (group['internal'] - group['clock_pin']):>8.3f} "
              f"{1e3 * group['switching']:>9.3f} {1e3 * group['leakage']:>8.3f} "
              f"{100 * group['cycles'] / group['registers'] / frequency:>7.1f}% "
              f"{100 * group['toggles'] / group['registers'] / frequency:>7.2f}%")

    clock_cells = read_tsv(arguments.clock_cells)
    listed = {row["driver"] for row in clock_cells}
    print("\nClock cells' switching power (the driven net's), mW")
    print(f"{'cells':<34} {'count':>6} {'switching':>9} {'internal':>9}")
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for row in clock_cells:
        if row["driver"] not in power:
            print(f"register_power: FAIL, clock cell {row['driver']} has no power row")
            return 1
        kind = ("leaf buffers" if row["leaf"] == "1" else "buffers above leaves") if row["kind"] == "buffer" \
            else "clock gates (GCLK)"
        for key in (f"{kind}, {row['class']}", f"all listed, {row['class']}"):
            groups[key][0] += 1
            groups[key][1] += float(power[row["driver"]]["switching_w"])
            groups[key][2] += float(power[row["driver"]]["internal_w"])
    for name, row in power.items():
        if name.startswith("clkbuf") and name not in listed:
            groups["other clkbuf* (trunk, before gates)"][0] += 1
            groups["other clkbuf* (trunk, before gates)"][1] += float(row["switching_w"])
            groups["other clkbuf* (trunk, before gates)"][2] += float(row["internal_w"])
    for key, (count, switching, internal) in sorted(groups.items()):
        print(f"{key:<34} {count:>6} {1e3 * switching:>9.3f} {1e3 * internal:>9.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
