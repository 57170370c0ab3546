#!/usr/bin/env python3
"""Holds the floorplan, the placed design and the flow settings to the floorplan and scan targets."""

import argparse
import collections
import pathlib
import re
import sys

import units

# Outline frozen at the RTL freeze, in um, sized for 62% starting utilization of that netlist
CORE_UM = (221.076, 176.85)
DIE_UM = (223.236, 179.01)
DIE_AREA_UM2 = (39960.0, 39963.0)
ASPECT = 1.25
ASPECT_TOLERANCE = 0.01
MAX_CHAINS = 12
TOP_SIGNAL_LAYER = 7
HALO_UM = 2.0
# place_macro moves a macro by up to a track to put its pins on tracks
EDGE_TOLERANCE_UM = 0.05
UPRIGHT = {"N", "FN", "S", "FS"}
NORTH_ORIENTATIONS = {"N", "FN"}
SOUTH_ORIENTATIONS = {"S", "FS"}
# Side of the macro that holds its pins, by orientation
PIN_SIDE = {"N": "west", "FN": "east", "FS": "west", "S": "east"}
BANKS = 3
LANES = 2
CHANNEL_UM = (10.0, 12.0)
MIRROR_TOLERANCE_UM = 1.0
# Unit regions: the share of each unit's cell area that must lie in its own region, for its registers
# and for all its cells, the chains of each region and the spare cells of each region. Cells whose nets
# reach two units may be counted for either, which costs the small units of the center most.
UNIT_SHARE_MIN = 0.90
REGISTER_SHARE_MIN = 1.0
# Buffers that the layout adds on a unit's nets (repair, hold, ports, tree) are counted for no unit: on a
# net that fans out to other units, such as the timebase's, they stand by the loads.
ADDED_BUFFER = re.compile(r"^(hold|rebuffer|clkbuf|clknet|load_slew|input|output|split|wire|max_length|scan_in_buffer_|scan_out_buffer_|scan_en_port)\d*")
CHAINS_PER_REGION = 2
SPARES_PER_REGION = 32


class Def:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path):
        text = pathlib.Path(path).read_text()
        self.dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        self.die = tuple(int(value) for value in die.groups())
        self.rows = [(int(x), int(y), int(count), int(step)) for x, y, count, step in
                     re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
        self.masters = {}
        self.components = []
        for line in re.findall(r"^\s*- .*?;", section(text, "COMPONENTS"), re.M | re.S):
            name, master = line.split()[1:3]
            self.masters[name] = master
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if place:
                status, x, y, orientation = place.groups()
                self.components.append((name, master, status, int(x), int(y), orientation))
        self.component_count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
        if len(self.masters) != self.component_count:
            raise SystemExit(f"check_floorplan: read {len(self.masters)} of {self.component_count} components in {path}")
        self.pins = {}
        for block in re.split(r"\n\s*- ", section(text, "PINS"))[1:]:
            name = block.split()[0]
            layer = re.search(r"\+ LAYER (\S+)", block)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", block)
            if "+ SPECIAL" in block.split("\n")[0]:
                continue
            if not layer or not place:
                raise SystemExit(f"check_floorplan: pin {name} has no layer or place")
            self.pins[name] = (layer.group(1), int(place.group(1)), int(place.group(2)))
        self.regions = {}
        for name, x0, y0, x1, y1, kind in re.findall(
                r"^\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ TYPE (\S+) ;",
                section(text, "REGIONS", required=False), re.M):
            self.regions[name] = (int(x0), int(y0), int(x1), int(y1), kind)
        self.group_of = {}
        for block in section(text, "GROUPS", required=False).split(";"):
            words = block.split()
            if len(words) < 2 or words[0] != "-":
                continue
            region = re.search(r"\+ REGION (\S+)", block)
            for word in words[2:]:
                if word.startswith("+"):
                    break
                self.group_of[word.replace("\\", "")] = region.group(1) if region else words[1]
        self.soft_blockages = len(re.findall(r"- PLACEMENT \+ SOFT RECT", section(text, "BLOCKAGES", required=False)))
        self.nets = section(text, "NETS")


def section(text, name, required=True):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        if required:
            raise SystemExit(f"check_floorplan: the DEF has no {name} section")
        return ""
    return match.group(1)


def lef_sizes(folder):
    sizes = {}
    for path in pathlib.Path(folder).glob("*.lef"):
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", path.read_text(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    if not sizes:
        raise SystemExit(f"check_floorplan: no LEF sizes in {folder}")
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placement stage")
    parser.add_argument("--chains", required=True, help="chain list written by the scan stage")
    parser.add_argument("--flow", required=True, help="folder of the layout scripts")
    parser.add_argument("--lef", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--groups", required=True,
                        help="unit of every cell at placement, written by scripts/unit_groups.py")
    arguments = parser.parse_args()

    failures = []
    sizes = lef_sizes(arguments.lef)
    start = Def(arguments.floorplan)
    placed = Def(arguments.placed)
    dbu = placed.dbu

    # Core from the rows
    def core_of(layout):
        if not layout.rows:
            raise SystemExit("check_floorplan: the DEF has no rows")
        x0 = min(x for x, _, _, _ in layout.rows)
        y0 = min(y for _, y, _, _ in layout.rows)
        x1 = max(x + count * step for x, _, count, step in layout.rows)
        y1 = max(y for _, y, _, _ in layout.rows) + int(0.27 * layout.dbu)
        return x0, y0, x1, y1

    macros = [entry for entry in placed.components if sizes.get(entry[1], (0, 0))[1] > 5.0]
    expected = 4 * BANKS + 5 * LANES
    if len(macros) != expected:
        failures.append(f"macros: {len(macros)} found, {expected} expected")
    left, bottom, right, top = start.die
    die_width, die_height = right - left, top - bottom

    # Frozen outline
    core = core_of(start)
    # Rows are cut around macros, so the core is taken as the die less its margin.
    margin = min(core[0] - left, core[1] - bottom) / start.dbu
    width, height = die_width / start.dbu - 2 * margin, die_height / start.dbu - 2 * margin
    die_area = die_width * die_height / start.dbu ** 2
    print(f"die {die_width / start.dbu:.3f} x {die_height / start.dbu:.3f} um ({die_area:.1f} um2), "
          f"core {width:.3f} x {height:.3f} um")
    for what, found, frozen in (("die", (die_width / start.dbu, die_height / start.dbu), DIE_UM),
                                ("core", (width, height), CORE_UM)):
        if any(abs(a - b) > 0.5 / start.dbu for a, b in zip(found, frozen)):
            failures.append(f"{what} {found[0]:.3f} x {found[1]:.3f} um, frozen at {frozen[0]} x {frozen[1]} um")
    if not DIE_AREA_UM2[0] <= die_area <= DIE_AREA_UM2[1]:
        failures.append(f"die area {die_area:.1f} um2, outside {DIE_AREA_UM2[0]:.0f} to {DIE_AREA_UM2[1]:.0f} um2")
    if placed.die != start.die:
        failures.append("the placed design's die differs from the floorplan's")

    # Starting utilization, from the floorplan before scan, taps and repair
    # It is reported, not held: with the outline frozen it follows the RTL, whose size sign-off bounds.
    area = 0.0
    for master in start.masters.values():
        if master.startswith("TAPCELL"):
            continue
        if master not in sizes:
            failures.append(f"no LEF size for {master}")
            break
        area += sizes[master][0] * sizes[master][1]
    utilization = area / (width * height)
    print(f"starting utilization {100 * utilization:.1f}%")
    aspect = width / height
    print(f"aspect {aspect:.3f}")
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE * ASPECT:
        failures.append(f"aspect {aspect:.3f}, not {ASPECT}")

    # Macros: upright, banks against the north edge and lanes against the south edge
    middle_y = (bottom + top) / 2
    groups = {}
    for name, master, status, x, y, orientation in macros:
        macro_width, macro_height = (int(round(value * dbu)) for value in sizes[master])
        if status not in ("FIXED", "FIRM"):
            failures.append(f"{name}: {status}, not fixed")
        if orientation not in UPRIGHT:
            failures.append(f"{name}: {orientation}, not upright")
            continue
        unit = re.match(r"g_(bank|lane)\\?\[(\d+)\\?\]", name)
        if not unit:
            failures.append(f"{name}: neither a bank nor a lane macro")
            continue
        kind, index = unit.group(1), int(unit.group(2))
        groups.setdefault((kind, index), []).append((x, x + macro_width, y, y + macro_height, orientation, name))
        if kind == "bank":
            edge, wanted, side = abs(y + macro_height - core[3]), NORTH_ORIENTATIONS, "north"
        else:
            edge, wanted, side = abs(y - core[1]), SOUTH_ORIENTATIONS, "south"
        if edge > EDGE_TOLERANCE_UM * dbu:
            failures.append(f"{name}: {edge / dbu:.2f} um from the {side} edge")
        if orientation not in wanted:
            failures.append(f"{name}: {orientation} on the {side} edge turns its read data away from the logic")
    if sorted(index for kind, index in groups if kind == "bank") != list(range(BANKS)):
        failures.append(f"banks: found {sorted(index for kind, index in groups if kind == 'bank')}")
    if sorted(index for kind, index in groups if kind == "lane") != list(range(LANES)):
        failures.append(f"lanes: found {sorted(index for kind, index in groups if kind == 'lane')}")

    # Facing pairs: from the west, each pair is a macro with pins east and one with pins west, 10 to 12 um apart
    for (kind, index), members in sorted(groups.items()):
        members.sort()
        pairs = []
        position = 0
        while position < len(members):
            west = members[position]
            east = members[position + 1] if position + 1 < len(members) else None
            if east and PIN_SIDE[west[4]] == "east" and PIN_SIDE[east[4]] == "west":
                pairs.append((west, east))
                position += 2
            else:
                position += 1
        if len(pairs) != 2:
            failures.append(f"{kind} {index}: {len(pairs)} facing pairs, 2 expected")
        for west, east in pairs:
            channel = (east[0] - west[1]) / dbu
            if not CHANNEL_UM[0] <= channel <= CHANNEL_UM[1]:
                failures.append(f"{kind} {index}: channel of {channel:.2f} um between {west[5]} and {east[5]}")

    # Tiles in order from the west, bank tiles mirrored about the middle, read lane west of the write lane
    def center_x(kind, index):
        members = groups.get((kind, index), [])
        return sum(entry[0] + entry[1] for entry in members) / (2 * len(members)) if members else 0
    bank_centers = [center_x("bank", bank) for bank in range(BANKS)]
    if bank_centers != sorted(bank_centers):
        failures.append("bank tiles are not in order B0 to B2 from the west")
    die_middle = (left + right) / 2
    if BANKS % 2 and abs(die_middle - bank_centers[0] - (bank_centers[-1] - die_middle)) > MIRROR_TOLERANCE_UM * dbu:
        failures.append("the outer bank tiles are not mirrored about the middle, so their wires differ in length")
    if not center_x("lane", 0) < die_middle < center_x("lane", 1):
        failures.append("the read lane is not in the west half and the write lane in the east half")

    # Keep-outs: no row within the halo of a macro
    halo = int(HALO_UM * dbu) - 1
    row_height = int(0.27 * dbu)
    for name, master, _, x, y, orientation in macros:
        macro_width, macro_height = (int(round(value * dbu)) for value in sizes[master])
        for row_x, row_y, count, step in placed.rows:
            if (row_x < x + macro_width + halo and row_x + count * step > x - halo
                    and row_y < y + macro_height + halo and row_y + row_height > y - halo):
                failures.append(f"{name}: a row at ({row_x / dbu:.2f}, {row_y / dbu:.2f}) lies within its {HALO_UM} um halo")
                break
    print(f"keep-outs: rows clear of {len(macros)} macro halos, {placed.soft_blockages} soft blockages")

    # Pin windows, above the lane macros and below the bank macros of the same edge
    lane_top = max((entry[3] for (kind, _), members in groups.items() if kind == "lane" for entry in members), default=bottom)
    bank_bottom = min((entry[2] for (kind, _), members in groups.items() if kind == "bank" for entry in members), default=top)

    # Pin sides
    sides = {}
    for name, (layer, x, y) in placed.pins.items():
        edge = dbu
        side = ("west" if x - left < edge else "east" if right - x < edge else
                "south" if y - bottom < edge else "north" if top - y < edge else "inside")
        sides[name] = side
        if int(layer.lstrip("M")) > TOP_SIGNAL_LAYER:
            failures.append(f"pin {name} on {layer}")
        if side in ("south", "inside"):
            failures.append(f"pin {name} on the {side} edge")
        elif name.startswith("rd_") and (side != "west" or not lane_top < y < bank_bottom):
            failures.append(f"pin {name}: {side} edge at y {y / dbu:.1f}, not the west edge at the read lane")
        elif name.startswith("wr_") and (side != "east" or not lane_top < y < bank_bottom):
            failures.append(f"pin {name}: {side} edge at y {y / dbu:.1f}, not the east edge at the write lane")
        elif name.startswith("cfg_") and side != "north":
            failures.append(f"pin {name}: {side} edge, not north")
        elif re.match(r"(clk|rst_n|scan_)", name) and (side != "north" or abs(x - (left + right) / 2) > die_width / 6):
            failures.append(f"pin {name}: not at the north center")

    # Nothing stands in front of a pin window, within a quarter of the die width from its edge
    for prefix, side in (("rd_", "west"), ("wr_", "east")):
        heights = [y for name, (_, x, y) in placed.pins.items() if name.startswith(prefix) and sides[name] == side]
        if not heights:
            continue
        low, high = min(heights), max(heights)
        reach = die_width / 4
        for members in groups.values():
            for x0, x1, y0, y1, _, name in members:
                near = x0 - left < reach if side == "west" else right - x1 < reach
                if near and y0 < high and y1 > low:
                    failures.append(f"{name} stands in front of the {prefix}* pin window")
    counts = {side: list(sides.values()).count(side) for side in ("west", "east", "north", "south")}
    print(f"pins by edge: {counts}")
    if len(placed.pins) != 551:
        failures.append(f"{len(placed.pins)} signal pins, 551 expected")

    # Unit regions: one fence for each bank tile, each lane and the center
    names = set(units.REGIONS)
    if set(placed.regions) != names:
        failures.append(f"regions {sorted(placed.regions)}, expected {sorted(names)}")
    for name, (*_, kind) in placed.regions.items():
        if kind != "FENCE":
            failures.append(f"region {name} is a {kind}, not a fence")

    # Share of each unit's cell area in its own region, units taken from names and nets as for the picture
    _, _, components, nets = units.read_def(arguments.placed, "check_floorplan")
    label, _ = units.label_units(components, nets)
    patterns = {name: re.compile(pattern) for name, pattern, *_ in units.UNITS}
    # A cell that synthesis left without a unit's name takes its unit from the cells it shares nets
    # with. Placement fenced each such cell by that labelling on the scan stage's netlist, and the same
    # labelling on the routed netlist may differ for a cell whose nets reach two units (the inverter of
    # u_timebase.now[18] beside the read lane, run 22), so such a cell counts for the unit that placement
    # gave it. Named cells count for their name's unit, cells that later stages add for their nets'.
    fenced = 0
    with open(arguments.groups) as lines:
        for line in lines:
            words = line.split(maxsplit=2)
            if len(words) < 3:
                failures.append(f"{arguments.groups}: unparsed line {line.strip()!r}")
                continue
            instance, _, unit = words[0].replace("\\", ""), words[1], words[2].strip()
            if unit not in patterns:
                failures.append(f"{arguments.groups}: unknown unit {unit!r}")
                continue
            if instance in label and not any(pattern.match(instance) for pattern in patterns.values()):
                label[instance] = unit
                fenced += 1
    print(f"units: {fenced} unnamed cells counted for the unit that placement fenced them with")
    inside = collections.Counter()
    total = collections.Counter()
    registers_inside = collections.Counter()
    registers = collections.Counter()
    for instance, (master, x, y, _) in components.items():
        if (instance not in label or master not in sizes or x is None or units.MACRO.match(master)
                or ADDED_BUFFER.match(instance)):
            continue
        width, height = sizes[master]
        center_x, center_y = x + width * dbu / 2, y + height * dbu / 2
        unit = label[instance]
        area = width * height
        box = placed.regions.get(units.REGION_OF[unit])
        home = bool(box and box[0] <= center_x <= box[2] and box[1] <= center_y <= box[3])
        total[unit] += area
        inside[unit] += area if home else 0
        if patterns[unit].match(instance) and re.match(r"(SDF|DFF)", master):
            registers[unit] += 1
            registers_inside[unit] += home
    for unit, *_ in units.UNITS:
        if total[unit] == 0 or registers[unit] == 0:
            failures.append(f"unit {unit}: no cells or no registers found")
            continue
        share = inside[unit] / total[unit]
        register_share = registers_inside[unit] / registers[unit]
        print(f"unit {unit}: {100 * share:.2f}% of {total[unit]:.1f} um2 and {registers_inside[unit]} of "
              f"{registers[unit]} registers in region {units.REGION_OF[unit]}")
        if share < UNIT_SHARE_MIN:
            failures.append(f"unit {unit}: {100 * share:.2f}% of its cell area in its region, under {100 * UNIT_SHARE_MIN:.0f}%")
        if register_share < REGISTER_SHARE_MIN:
            failures.append(f"unit {unit}: {registers[unit] - registers_inside[unit]} registers outside its region")

    # Spare cells: in every region, placed in it and fixed there
    spares = collections.Counter()
    for name, master, status, x, y, _ in placed.components:
        match = units.SPARE.match(name.replace("\\", ""))
        if not match or master.startswith("TIE"):
            continue
        region = match.group(1)
        spares[region] += 1
        box = placed.regions.get(region)
        if status not in ("FIRM", "FIXED"):
            failures.append(f"spare {name} is {status}, not fixed")
        if not box or not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
            failures.append(f"spare {name} lies outside region {region}")
    print("spares: " + ", ".join(f"{region} {spares[region]}" for region in units.REGIONS))
    for region in units.REGIONS:
        if spares[region] < SPARES_PER_REGION:
            failures.append(f"region {region}: {spares[region]} spare cells, {SPARES_PER_REGION} expected")

    # Scan chains: each within one region, the same count in every region, equal lengths in a region
    chain_text = pathlib.Path(arguments.chains).read_text()
    chains = re.findall(r"^chain (\d+) (\S+) (\S+) (\d+)$", chain_text, re.M)
    members = re.split(r"^chain .*$", chain_text, flags=re.M)[1:]
    if not chains or len(chains) > MAX_CHAINS:
        failures.append(f"{len(chains)} scan chains, at most {MAX_CHAINS}")
    by_region = collections.defaultdict(list)
    for (chain, scan_in, scan_out, length), flops in zip(chains, members):
        flops = [line.strip().replace("\\", "") for line in flops.splitlines() if line.strip()]
        if len(flops) != int(length):
            failures.append(f"chain {chain}: {len(flops)} flops listed, {length} declared")
        homes = collections.Counter(placed.group_of.get(flop, "none") for flop in flops)
        if len(homes) != 1 or "none" in homes:
            failures.append(f"chain {chain} spans regions {dict(homes)}")
        home = homes.most_common(1)[0][0] if homes else "none"
        by_region[home].append(int(length))
        for port in (scan_in, scan_out):
            net = re.search(rf"^\s*- \S+ \( PIN {re.escape(port)} \)(.*?);", placed.nets, re.M | re.S)
            if not net or "(" not in net.group(1):
                failures.append(f"chain {chain}: {port} is not connected")
    for region in units.REGIONS:
        lengths = by_region.get(region, [])
        print(f"scan: region {region}, {len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")
        if len(lengths) != CHAINS_PER_REGION:
            failures.append(f"region {region}: {len(lengths)} chains, {CHAINS_PER_REGION} expected")
        elif max(lengths) - min(lengths) > 1:
            failures.append(f"region {region}: chains of {min(lengths)} to {max(lengths)} flops are not balanced")
    if "u_sync.stage1" in chain_text:
        failures.append("the synchronizer's first stage is in a scan chain")

    # Routing layers in the flow settings
    layers = []
    for script in pathlib.Path(arguments.flow).glob("*.tcl"):
        for low, high in re.findall(r"set_routing_layers .*?-signal M(\d+)-M(\d+)", script.read_text()):
            layers.append((script.name, int(low), int(high)))
    if not layers:
        failures.append("no set_routing_layers -signal in the flow")
    for name, low, high in layers:
        if low < 1 or high > TOP_SIGNAL_LAYER:
            failures.append(f"{name}: signal layers M{low}-M{high}, beyond M1-M{TOP_SIGNAL_LAYER}")
    print(f"routing layers: {sorted({(low, high) for _, low, high in layers})}")

    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    print("check_floorplan: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
