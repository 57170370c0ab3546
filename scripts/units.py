"""Units of the block: which cells belong to each, and the layout region that holds them."""

import collections
import re

# Unit, instance name pattern, picture colour, region
# Flat synthesis keeps the names of registers and hierarchy-named cells only. Every other cell takes the
# unit of the cells that it shares nets with.
UNITS = [
    ("B0", r"g_bank\[0\]\.u_bank\.", 0x1f77b4, "B0"),
    ("B1", r"g_bank\[1\]\.u_bank\.", 0x8c564b, "B1"),
    ("B2", r"g_bank\[2\]\.u_bank\.", 0x2ca02c, "B2"),
    ("read lane", r"g_lane\[0\]\.u_lane\.", 0xd62728, "read_lane"),
    ("write lane", r"g_lane\[1\]\.u_lane\.", 0xff7f0e, "write_lane"),
    ("read ingress", r"u_read_ingress\.", 0xff9896, "read_lane"),
    ("write ingress", r"u_write_ingress\.", 0xffbb78, "write_lane"),
    ("crossbar", r"u_xbar\.", 0x9467bd, "center"),
    ("allocator", r"u_alloc\.", 0xe377c2, "center"),
    ("configuration", r"u_cfg\.", 0xbcbd22, "center"),
    ("other", r"[^.]+\.", 0x9a9a9a, "center"),
]
REGIONS = ["B0", "B1", "B2", "read_lane", "write_lane", "center"]
REGION_OF = {name: region for name, _, _, region in UNITS}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MACRO = re.compile(r"^fake")
# Spare cells carry their region in their name.
SPARE = re.compile(r"^spare_(B0|B1|B2|read_lane|write_lane|center)_")


def read_sizes(lefs):
    sizes = {}
    macro = None
    for path in lefs:
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_def(path, tool="units"):
    """Units, die, components (master, x, y, orientation) and the instances on each net, in DEF units.

    Instance names lose the escapes of the DEF."""
    units = die = None
    components = {}
    nets = []
    section = None
    connections = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    components[words[1].replace("\\", "")] = (words[2], int(match.group(1)),
                                                              int(match.group(2)), match.group(3))
                else:
                    components[words[1].replace("\\", "")] = (words[2], None, None, None)
            elif section == "NETS":
                if words[0] == "-":
                    connections = []
                    nets.append(connections)
                    text = line.split("-", 1)[1]
                elif connections is not None:
                    text = line
                else:
                    continue
                # Routing follows the first '+', and its points look like connections.
                if "+" in text or ";" in text:
                    text = re.split(r"[+;]", text)[0]
                    stop = True
                else:
                    stop = False
                for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    if instance != "PIN":
                        connections.append(instance.replace("\\", ""))
                if stop:
                    connections = None
    if units is None or die is None or not components:
        raise SystemExit(f"{tool}: {path} has no units, die area or components")
    return units, die, components, nets


def label_units(components, nets, fanout_limit=32, rounds=40):
    """Unit of each cell: from its name where it has one, else from the cells it shares nets with.

    Macros take their unit from their name, so that a tie cell or buffer wired only to a macro pin
    joins the macro's unit."""
    patterns = [(name, re.compile(pattern)) for name, pattern, _, _ in UNITS]
    spare_unit = {region: next(name for name, _, _, home in UNITS if home == region) for region in REGIONS}
    label = {}
    for instance, (master, *_) in components.items():
        if PHYSICAL.match(master):
            continue
        spare = SPARE.match(instance)
        if spare:
            label[instance] = spare_unit[spare.group(1)]
            continue
        for name, pattern in patterns:
            if pattern.match(instance):
                label[instance] = name
                break
    named = len(label)

    # Clock, reset and scan enable reach every unit, so wide nets carry no unit.
    neighbours = collections.defaultdict(list)
    for connections in nets:
        if 1 < len(connections) <= fanout_limit:
            for instance in connections:
                neighbours[instance].append(connections)
    for _ in range(rounds):
        found = {}
        for instance, (master, *_) in components.items():
            if instance in label or PHYSICAL.match(master) or MACRO.match(master):
                continue
            votes = collections.Counter()
            for connections in neighbours[instance]:
                for other in connections:
                    if other in label:
                        votes[label[other]] += 1.0 / len(connections)
            if votes:
                found[instance] = max(sorted(votes), key=lambda name: votes[name])
        if not found:
            break
        label.update(found)
    return label, named
