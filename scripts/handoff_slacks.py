#!/usr/bin/env python3
"""Signed comparison of two port slack tables of the hand-off read-back.

The difference is the compared slack minus the reference slack, in ps. A positive difference is
optimistic: the compared view or constraints promise the chip more slack than the reference has.
"""

import argparse
import sys

# Ports of the integration notes' port timing table, listed first
NOTED = ["rd_demand_valid", "wr_demand_valid", "cfg_req_valid", "rd_demand_data[0]", "rd_grant_ready",
         "wr_grant_ready", "cfg_rsp_ready", "scan_en", "scan_in[0]", "rd_grant_valid", "wr_grant_valid",
         "cfg_rsp_valid", "rd_grant_data[0]", "rd_demand_ready", "cfg_req_ready", "scan_out[0]"]


def read_table(path):
    table = {}
    with open(path) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header != ["port", "direction", "setup_ps", "hold_ps"]:
            raise SystemExit(f"handoff_slacks: FAIL {path} has no port slack header")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise SystemExit(f"handoff_slacks: FAIL {path}:{number} unread: {line.strip()}")
            table[fields[0]] = fields[1:]
    if not table:
        raise SystemExit(f"handoff_slacks: FAIL {path} has no ports")
    return table


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def check_name(direction, kind):
    if direction == "input":
        return kind
    return "late" if kind == "setup" else "early"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--reference", nargs=2, metavar=("LABEL", "TABLE"), required=True)
    parser.add_argument("--compared", nargs=2, metavar=("LABEL", "TABLE"), required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="largest optimistic difference, ps")
    parser.add_argument("--pessimism", type=float, required=True, help="largest pessimistic difference, ps")
    parser.add_argument("--name", required=True, help="check name and qualifiers of the result line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    reference_label, reference_path = args.reference
    compared_label, compared_path = args.compared
    reference = read_table(reference_path)
    compared = read_table(compared_path)
    faults = []
    rows = []
    held = {}
    bound = []
    untimed = 0
    for port in sorted(set(compared) - set(reference)):
        faults.append(f"port {port} is missing in {reference_label}")
    for port, (direction, *slacks) in reference.items():
        if port not in compared:
            faults.append(f"port {port} is missing in {compared_label}")
            continue
        if compared[port][0] != direction:
            faults.append(f"port {port} is {direction} in {reference_label} and {compared[port][0]} in {compared_label}")
        for kind, reference_slack, compared_slack in zip(("setup", "hold"), slacks, compared[port][1:]):
            if reference_slack == "clock" and compared_slack == "clock":
                continue
            if reference_slack.startswith("constant"):
                # A view keeps no case analysis, so a port that the mode holds constant is not compared.
                held.setdefault(port.split("[")[0], set()).add(port)
                continue
            if reference_slack == "bound" and compared_slack == "bound":
                bound.append(port)
                continue
            if reference_slack == "-" and compared_slack == "-":
                untimed += 1
                continue
            if number(reference_slack) is None or number(compared_slack) is None:
                faults.append(f"port {port} {kind}: {reference_slack} in {reference_label}, "
                              f"{compared_slack} in {compared_label}")
                continue
            difference = number(compared_slack) - number(reference_slack)
            rows.append((port, direction, check_name(direction, kind), number(reference_slack),
                         number(compared_slack), difference))

    if not rows:
        faults.append("no slack compared")
    optimistic = [row for row in rows if row[5] > args.tolerance]
    pessimistic = [row for row in rows if row[5] < -args.pessimism]
    for row in sorted(optimistic, key=lambda row: -row[5])[:20]:
        faults.append(f"{row[0]} {row[2]}: {compared_label} optimistic by {row[5]:.2f} ps "
                      f"(tolerance {args.tolerance:g} ps)")
    for row in sorted(pessimistic, key=lambda row: row[5])[:20]:
        faults.append(f"{row[0]} {row[2]}: {compared_label} pessimistic by {-row[5]:.2f} ps "
                      f"(bound {args.pessimism:g} ps)")
    if len(optimistic) + len(pessimistic) > 40:
        faults.append(f"{len(optimistic)} optimistic and {len(pessimistic)} pessimistic slacks beyond the bounds in all")

    lines = [f"{compared_label} ({compared_path}) against {reference_label} ({reference_path})",
             "difference = compared slack - reference slack, in ps; positive is optimistic, negative pessimistic",
             "For an output, late and early are the setup and hold slack of the path to the port.", ""]
    if rows:
        most = max(rows, key=lambda row: row[5])
        least = min(rows, key=lambda row: row[5])
        lines.append(f"{len(rows)} slacks compared, {untimed} pairs untimed in both")
        lines.append(f"most optimistic  {most[5]:+8.2f} ps at {most[0]} {most[2]} (tolerance +{args.tolerance:g} ps)")
        lines.append(f"most pessimistic {least[5]:+8.2f} ps at {least[0]} {least[2]} (bound -{args.pessimism:g} ps)")
    if held:
        lines.append("held constant in the reference, so not compared: "
                     + ", ".join(f"{bus} ({len(ports)})" for bus, ports in sorted(held.items())))
    if bound:
        lines.append("timed by set_max_delay in both, so not compared: " + ", ".join(sorted(set(bound))))
    lines.append("")
    header = f"{'port':<22} {'dir':<6} {'check':<6} {'reference':>10} {'compared':>10} {'difference':>10}"
    noted = [row for name in NOTED for row in rows if row[0] == name]
    lines.append(header)
    lines.extend(f"{row[0]:<22} {row[1]:<6} {row[2]:<6} {row[3]:>10.2f} {row[4]:>10.2f} {row[5]:>+10.2f}"
                 for row in noted)
    lines.extend(f"FAIL {fault}" for fault in faults)
    lines.append(f"{args.name}: {'FAIL' if faults else 'PASS'}")
    lines.append("")
    lines.append("Every compared slack")
    lines.append(header)
    lines.extend(f"{row[0]:<22} {row[1]:<6} {row[2]:<6} {row[3]:>10.2f} {row[4]:>10.2f} {row[5]:>+10.2f}"
                 for row in rows)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    for line in lines[:lines.index(f"{args.name}: {'FAIL' if faults else 'PASS'}") + 1]:
        print(line)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
