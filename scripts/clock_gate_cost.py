#!/usr/bin/env python3
"""Liberty figures of the kit's clock gates, and the fewest register bits behind one gate for a saving.

Energies are per clock cycle (rise plus fall) and add the VDD and VSS groups, as the sign-off power
figures do. A gate costs its own internal energy in every cycle plus the charge of its clock pin; it
saves, in every closed cycle, each register's clock pin energy and its share of the leaf net.
"""

import argparse
import math
import re
import sys

import liberty


def energy(groups, slew, load=0.0):
    total = 0.0
    for group in groups:
        total += sum(liberty.lookup(t, slew, load) for t in group.groups if t.kind in ("rise_power", "fall_power"))
    return total


def gate_figures(cell, slew, load, voltage):
    clock = cell.child("pin", "CLK")
    output = cell.child("pin", "GCLK")
    on = [g for g in clock.children("internal_power") if "!ENA * !SE" not in g.value("when", "")]
    off = [g for g in clock.children("internal_power") if "!ENA * !SE" in g.value("when", "")]
    out_on = [g for g in output.children("internal_power") if "!ENA * !SE" not in g.value("when", "")]
    out_off = [g for g in output.children("internal_power") if "!ENA * !SE" in g.value("when", "")]
    if not (on and off and out_on and out_off):
        raise KeyError(f"{cell.name}: the internal power is not split by ENA")
    capacitance = float(clock.value("capacitance"))
    figures = {
        "area": float(cell.value("area")),
        "clock_cap": capacitance,
        "clock_on": energy(on, slew),
        "clock_off": energy(off, slew),
        "gclk_on": energy(out_on, slew, load),
        "gclk_off": energy(out_off, slew, load),
        "clock_net": capacitance * voltage ** 2,
        "max_cap": float(output.value("max_capacitance")),
    }
    figures["on"] = figures["clock_on"] + figures["gclk_on"] + figures["clock_net"]
    # The GCLK tables count only when GCLK toggles, as in the sign-off power of run 31's gates.
    figures["off"] = figures["clock_off"] + figures["clock_net"]
    figures["off_literal"] = figures["off"] + figures["gclk_off"]
    drive = []
    for timing in output.children("timing"):
        if timing.value("when", "").startswith("(ENA)") or not timing.value("when"):
            for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                for table in timing.children(kind):
                    if kind in (k for k, _ in drive):
                        continue
                    drive.append((kind, [liberty.lookup(table, slew, c) for c in (1.44, 5.76, 23.04)]))
    figures["drive"] = drive
    return figures


def check_convention(arguments):
    """Run 31's gates: sign-off's internal power per cycle against the two ways to read the GCLK tables."""
    cell = liberty.cells(arguments.check_liberty, [arguments.check_cell])[arguments.check_cell]
    figures = gate_figures(cell, arguments.slew, arguments.check_load, arguments.voltage)
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\.GCLK\)" \{(\S+) (\S+)\}')
    with open(arguments.check_activity) as lines:
        for line in lines:
            match = pattern.match(line)
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
    points = []
    with open(arguments.check_power) as lines:
        for line in lines:
            words = line.rstrip("\n").split("\t")
            if len(words) > 2 and words[1] == arguments.check_cell:
                if words[0] not in rates:
                    raise KeyError(f"{words[0]}: no GCLK activity")
                points.append((rates[words[0]] / 2 / arguments.frequency, float(words[2]) / arguments.frequency * 1e15))
    if not points:
        raise KeyError(f"no {arguments.check_cell} in {arguments.check_power}")
    toggled = literal = 0.0
    for share, measured in points:
        open_energy = figures["clock_on"] + figures["gclk_on"]
        toggled += abs(share * open_energy + (1 - share) * figures["clock_off"] - measured)
        literal += abs(share * open_energy + (1 - share) * (figures["clock_off"] + figures["gclk_off"]) - measured)
    closed = [measured for share, measured in points if share < 0.05]
    print(f"{arguments.check_cell} in the power table: {len(points)} gates, open {min(p for p, _ in points):.1%} "
          f"to {max(p for p, _ in points):.1%}; internal per cycle where under 5% open "
          f"{min(closed):.3f} to {max(closed):.3f} fJ (CLK pin ENA 0 table {figures['clock_off']:.3f} fJ); "
          f"mean error {toggled / len(points):.3f} fJ with the GCLK tables at GCLK toggles only, "
          f"{literal / len(points):.3f} fJ with the ENA 0 GCLK table in every closed cycle")


def register_energy(cell, slew):
    """Clock pin energy of a register per cycle with D steady, VDD and VSS groups added."""
    total, count = 0.0, 0
    for group in cell.child("pin", "CLK").children("internal_power"):
        when = group.value("when", "")
        words = {w.lstrip("!"): not w.startswith("!") for w in when.strip("()").split(" * ")}
        if "+" in when or words.get("SE", False) or "D" not in words or "QN" not in words:
            continue
        if words["D"] != words["QN"]:
            total += energy([group], slew)
            count += 1
    return 2 * total / count


def constraints(cell, slews):
    rows = []
    for timing in cell.child("pin", "ENA").children("timing"):
        kind = timing.value("timing_type")
        if kind not in ("setup_rising", "hold_rising") or timing.value("when") != "!SE":
            continue
        for constrained, related in slews:
            values = [liberty.lookup(timing.child(edge), constrained, related)
                      for edge in ("rise_constraint", "fall_constraint")]
            rows.append((kind, constrained, related, values))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tt", nargs="+", required=True, help="TT Liberty with the gates and the register")
    parser.add_argument("--ss", help="SS Liberty with the gates, for the ENA checks")
    parser.add_argument("--ff", help="FF Liberty with the gates, for the ENA checks")
    parser.add_argument("--gates", nargs="+", default=["ICGx1_ASAP7_75t_L", "ICGx2_ASAP7_75t_L"])
    parser.add_argument("--register", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--slew", type=float, default=25.0, help="clock slew at the gate and registers, ps")
    parser.add_argument("--load", type=float, default=5.76, help="GCLK load, fF")
    parser.add_argument("--voltage", type=float, default=0.7)
    parser.add_argument("--leaf-energy", type=float, required=True,
                        help="leaf buffer and leaf net energy per register per cycle, fJ (from run 31)")
    parser.add_argument("--shares", default="0.1,0.3,0.5,0.7", help="open shares for the break-even")
    parser.add_argument("--check-power", help="a sign-off power table, to check how its gates' power reads the tables")
    parser.add_argument("--check-activity", help="the activity file of that power run")
    parser.add_argument("--check-liberty", nargs="+", help="TT Liberty with the checked gate cell")
    parser.add_argument("--check-cell", default="ICGx8DC_ASAP7_75t_SL")
    parser.add_argument("--check-load", type=float, default=11.52, help="GCLK load of the checked gates, fF")
    parser.add_argument("--frequency", type=float, default=1.1737e9, help="clock of the power run, Hz")
    arguments = parser.parse_args()

    if arguments.check_power:
        check_convention(arguments)

    cells = liberty.cells(arguments.tt, arguments.gates + [arguments.register])
    per_register = register_energy(cells[arguments.register], arguments.slew)
    saving = per_register + arguments.leaf_energy
    print(f"{arguments.register} clock pin, D steady: {per_register:.3f} fJ per cycle at {arguments.slew:g} ps; "
          f"with the leaf share of {arguments.leaf_energy:.3f} fJ the saving per register per closed cycle is "
          f"{saving:.3f} fJ")

    shares = [float(s) for s in arguments.shares.split(",")]
    for name in arguments.gates:
        figures = gate_figures(cells[name], arguments.slew, arguments.load, arguments.voltage)
        print(f"\n{name} at TT, {arguments.slew:g} ps clock slew, GCLK load {arguments.load:g} fF")
        print(f"  area {figures['area']:.5f} um2, CLK capacitance {figures['clock_cap']:.3f} fF, "
              f"GCLK max capacitance {figures['max_cap']:g} fF")
        print(f"  CLK pin internal per cycle: ENA 1 {figures['clock_on']:.3f} fJ, ENA 0 {figures['clock_off']:.3f} fJ")
        print(f"  GCLK internal per cycle: ENA 1 {figures['gclk_on']:.3f} fJ, ENA 0 {figures['gclk_off']:.3f} fJ")
        print(f"  CLK pin charge (C V^2) {figures['clock_net']:.3f} fJ per cycle")
        print(f"  gate energy per cycle with the CLK pin charge: open {figures['on']:.3f} fJ, closed "
              f"{figures['off']:.3f} fJ ({figures['off_literal']:.3f} fJ if the closed GCLK table counts)")
        for kind, values in figures["drive"]:
            print(f"  GCLK {kind} at 1.44 / 5.76 / 23.04 fF: " + " / ".join(f"{v:.1f}" for v in values) + " ps")
        for share in shares:
            cost = share * figures["on"] + (1 - share) * figures["off"]
            bits = math.floor(cost / ((1 - share) * saving)) + 1
            print(f"  open {100 * share:.0f}%: gate {cost:.3f} fJ per cycle, saving {(1 - share) * saving:.3f} fJ "
                  f"per bit per cycle, break-even at {bits} bits")

    for corner, path in (("SS", arguments.ss), ("FF", arguments.ff)):
        if not path:
            continue
        gate = liberty.cells([path], ["ICGx2_ASAP7_75t_L"])["ICGx2_ASAP7_75t_L"]
        print(f"\nICGx2_ASAP7_75t_L ENA to CLK at {corner} (SE low), ps, rise / fall of ENA")
        rows = constraints(gate, [(10, 20), (20, 20), (20, 40), (40, 40)])
        if not rows:
            print("clock_gate_cost: FAIL, no ENA setup or hold tables")
            return 1
        for kind, constrained, related, values in rows:
            print(f"  {kind:<13} ENA slew {constrained:>3} ps, CLK slew {related:>3} ps: "
                  f"{values[0]:7.2f} / {values[1]:7.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
