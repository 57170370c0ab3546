#!/usr/bin/env python3
"""Open share of every clock gate of a netlist on a bench run, from a gate-level simulation.

'model' writes a stand-in for the kit's gate latch that counts, at each rising clock edge after the bench
has released reset, whether the latch holds the gate open. 'table' reads the simulation log and the
netlist and writes the share of every gate and a summary by unit.
"""

import argparse
import collections
import re
import sys

UNITS = ["g_bank[0]", "g_bank[1]", "g_bank[2]", "g_lane[0]", "g_lane[1]", "u_cfg", "u_xbar", "u_alloc",
         "u_read_ingress", "u_write_ingress", "u_timebase", "u_reset"]
BANDS = [(0.0, 0.1, "< 10%"), (0.1, 0.5, "10-50%"), (0.5, 0.9, "50-90%"), (0.9, 1.01, "> 90%")]

MODEL = """\
// Gate latch of the kit's clock gates with an open count, for the gate activity measure only.
module clock_gate_cell (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;
  longint edges = 0, open = 0, unknown = 0;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latch = ENA | SE;
    end else if (CLK !== 1'b1 && enable_latch !== (ENA | SE)) begin
      enable_latch = 1'bx;
    end
  end

  assign GCLK = CLK & enable_latch;

  // The latch is read before it can follow ENA again, so it holds the value from the low phase.
  always @(posedge CLK) begin
    if ({RESET} === 1'b1) begin
      edges++;
      if (enable_latch === 1'b1) open++;
      else if (enable_latch !== 1'b0) unknown++;
    end
  end

  final $display("gate_open %m %0d %0d %0d", open, edges, unknown);

endmodule
"""

GATE_LINE = re.compile(r"^gate_open (\S+) (\d+) (\d+) (\d+)$")
# Name of a gate instance in the netlist and the registers that its GCLK drives
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def unit_of(name):
    name = name.lstrip("\\")
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return "other"


def read_netlist(path, gate_cell):
    gates = {}
    clock_pins = collections.defaultdict(list)
    text = open(path).read()
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = dict(PIN.findall(body))
        if cell == gate_cell:
            gates[name.lstrip("\\")] = pins.get("GCLK")
        elif "CLK" in pins and re.match(r"(DFF|SDF|ASYNC)", cell):
            clock_pins[pins["CLK"]].append(name)
    return gates, clock_pins


def table(arguments):
    gates, clock_pins = read_netlist(arguments.netlist, arguments.gate_cell)
    counts = {}
    with open(arguments.log) as log:
        for line in log:
            match = GATE_LINE.match(line.strip())
            if match:
                path, opened, edges, unknown = match.groups()
                if not path.startswith(arguments.scope):
                    continue
                instance = re.sub(r"\.u_gate$", "", path[len(arguments.scope):]).replace("\\", "").strip()
                counts[instance] = (int(opened), int(edges), int(unknown))
    missing = [name for name in gates if name not in counts]
    if not counts or missing:
        print(f"gate_activity: FAIL, {len(missing)} of {len(gates)} gates have no count in {arguments.log}")
        return 1

    rows = collections.defaultdict(list)
    with open(arguments.out, "w") as out:
        out.write("gate\tunit\tinferred\tbits\topen_edges\tedges\tunknown_edges\topen_share\n")
        for name, gclk in sorted(gates.items()):
            opened, edges, unknown = counts[name]
            if edges == 0:
                print(f"gate_activity: FAIL, gate {name} saw no clock edge after reset")
                return 1
            inferred = name.startswith(arguments.inferred_prefix)
            registers = clock_pins[gclk]
            bits = len(registers)
            # An inferred gate has no hierarchy in its name; it takes the unit of its registers.
            unit = collections.Counter(unit_of(register) for register in registers).most_common(1)[0][0] \
                if registers else unit_of(name)
            share = opened / edges
            out.write(f"{name}\t{unit}\t{int(inferred)}\t{bits}\t{opened}\t{edges}\t{unknown}\t{share:.4f}\n")
            rows[(inferred, unit)].append((bits, share, unknown))

    if arguments.bit_energy is not None:
        estimate(arguments, rows)

    for inferred, title in ((True, "Inferred gates"), (False, "RTL gates")):
        print(f"\n{title}")
        print(f"{'unit':<16} {'gates':>6} {'bits':>6} {'open':>7} " + " ".join(f"{b[2]:>7}" for b in BANDS)
              + f" {'unknown':>8}")
        total = []
        for unit in UNITS + ["other"]:
            group = rows.get((inferred, unit))
            if not group:
                continue
            total += group
            print(summary(unit, group))
        if total:
            print(summary("all", total))
    return 0


def estimate(arguments, rows):
    """Register clock energy saved by the inferred gates against their own energy, at each gate's share."""
    saved = spent = 0.0
    losing = losing_bits = 0
    for (inferred, _), group in rows.items():
        if not inferred:
            continue
        for bits, share, _ in group:
            gain = bits * (1 - share) * arguments.bit_energy
            cost = share * arguments.gate_open + (1 - share) * arguments.gate_closed
            saved += gain
            spent += cost
            if gain <= cost:
                losing += 1
                losing_bits += bits
    scale = arguments.frequency * 1e-15 * 1e3
    print(f"Estimate at {arguments.frequency / 1e9:g} GHz: {saved * scale:.3f} mW saved, {spent * scale:.3f} mW "
          f"in the gates, {(saved - spent) * scale:.3f} mW net; {losing} gates ({losing_bits} bits) cost more "
          f"than they save")


def summary(label, group):
    bits = sum(b for b, _, _ in group)
    mean = sum(b * s for b, s, _ in group) / bits if bits else 0.0
    bands = [sum(1 for _, s, _ in group if low <= s < high) for low, high, _ in BANDS]
    unknown = sum(u for _, _, u in group)
    return (f"{label:<16} {len(group):>6} {bits:>6} {100 * mean:>6.1f}% " + " ".join(f"{n:>7}" for n in bands)
            + f" {unknown:>8}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    model = commands.add_parser("model", help="write the counting gate latch model")
    model.add_argument("--reset", default="dma_shaper_tb.rst_n", help="bench reset, high when released")
    model.add_argument("--out", required=True)
    tab = commands.add_parser("table", help="open share by gate and by unit")
    tab.add_argument("--netlist", required=True)
    tab.add_argument("--log", required=True, help="simulation log with the gate_open lines")
    tab.add_argument("--out", required=True, help="per-gate TSV")
    tab.add_argument("--gate-cell", default="ICGx2_ASAP7_75t_L")
    tab.add_argument("--scope", default="dma_shaper_tb.dut.", help="hierarchy above the netlist's top")
    tab.add_argument("--inferred-prefix", default="clockgate$")
    tab.add_argument("--bit-energy", type=float, help="energy saved per register per closed cycle, fJ")
    tab.add_argument("--gate-open", type=float, default=0.0, help="gate energy per open cycle, fJ")
    tab.add_argument("--gate-closed", type=float, default=0.0, help="gate energy per closed cycle, fJ")
    tab.add_argument("--frequency", type=float, default=1.1737e9, help="clock, Hz")
    arguments = parser.parse_args()

    if arguments.command == "model":
        with open(arguments.out, "w") as out:
            out.write(MODEL.replace("{RESET}", arguments.reset))
        return 0
    return table(arguments)


if __name__ == "__main__":
    sys.exit(main())
