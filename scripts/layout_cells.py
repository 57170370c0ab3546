"""Cells, nets and cell sizes of a layout, read from its DEF and the LEF files, and the parts of the design
that the power, hold and clock tables group them into."""

import pathlib
import re

VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
MACRO_CLOCK_PINS = {"clk", "rclk", "wclk"}

PARTS = [
    "macros",
    "clock trunk",
    "clock H-tree nodes",
    "clock taps",
    "clock tap delay buffers",
    "clock macro buffers",
    "clock local roots and inner",
    "clock local leaves",
    "clock gates",
    "registers",
    "combinational",
    "hold buffers",
    "port cells",
    "spares",
    "tie cells",
    "fillers and taps",
]
CLOCK_PARTS = [part for part in PARTS if part.startswith("clock ") and part != "clock gates"]

PORT_NAMES = re.compile(r"^(input\d+|output\d+|input_port_\d+|scan_in_buffer_\d+|scan_out_buffer_\d+|"
                        r"scan_out_gate_\d+|scan_en_port\d*)$")
HOLD_NAMES = re.compile(r"^hold(\d+|_route_\d+)$")


def lef_files(platform):
    """The technology, standard cell and macro LEF files that the flow reads."""
    folder = pathlib.Path(platform) / "lef"
    names = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef"]
    names += [f"{macro}.lef" for macro in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x128",
                                           "fakeram_256x64")]
    return [folder / name for name in names]


def read_lef(paths):
    """{master: {"area": um2, "block": bool, "pins": {pin: direction}}}"""
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                master = {"area": None, "block": False, "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master["area"] = float(words[1]) * float(words[3])
            elif words[0] == "CLASS" and pin is None:
                master["block"] = words[1] == "BLOCK"
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    for name, master in masters.items():
        if master["area"] is None:
            raise SystemExit(f"layout_cells: the LEF has no SIZE for {name}")
    return masters


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Components {instance: master} and nets [(net, [(instance or PIN, pin)])] of a DEF."""
    components = {}
    nets = []
    section = None
    head = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if section is None:
                if words[:1] in (["COMPONENTS"], ["NETS"]):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if section == "COMPONENTS":
                if words[:1] == ["-"]:
                    components[plain(words[1])] = words[2]
                continue

            # A net's connections can run over several lines, up to its first property or its end.
            if words[:1] == ["-"]:
                head = words
            elif head is not None:
                head = head + words
            else:
                continue
            if "+" in head or head[-1].endswith(";"):
                if "+" in head:
                    head = head[:head.index("+")]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(head[2:]))
                nets.append((plain(head[1]), [(plain(instance), pin) for instance, pin in pins]))
                head = None
    if not components or not nets:
        raise SystemExit(f"layout_cells: {path} has {len(components)} components and {len(nets)} nets")
    return components, nets


def vt_of(master):
    found = VT_SUFFIX.search(master)
    return VT_NAMES[found.group(1)] if found else "macro"


def base_of(master):
    return VT_SUFFIX.sub("", master)


def drivers_and_loads(components, nets, masters):
    """Output nets of each instance, and the (instance, pin) loads of each net."""
    outputs = {}
    loads = {}
    for net, pins in nets:
        loads[net] = []
        for instance, pin in pins:
            if instance == "PIN":
                loads[net].append((instance, pin))
                continue
            direction = masters[components[instance]]["pins"].get(pin)
            if direction == "OUTPUT":
                outputs.setdefault(instance, []).append(net)
            else:
                loads[net].append((instance, pin))
    return outputs, loads


def is_register(master):
    return base_of(master).startswith(("DFF", "SDF"))


def is_clock_sink(components, masters, instance, pin):
    """A register or macro clock pin."""
    if instance == "PIN":
        return False
    master = components[instance]
    if masters[master]["block"]:
        return pin in MACRO_CLOCK_PINS
    return is_register(master) and pin == "CLK"


def part_of(instance, master, masters, leaves):
    """The part that an instance counts for; leaves is the set of the tree builder's leaf buffers."""
    base = base_of(master)
    if masters[master]["block"]:
        return "macros"
    if instance == "clkbuf_trunk":
        return "clock trunk"
    if instance.startswith("clkbuf_h_"):
        return "clock H-tree nodes"
    if re.match(r"^clkbuf_tap_.*_delay_\d+$", instance) or instance.startswith("clkbuf_trim_"):
        return "clock tap delay buffers"
    if instance.startswith("clkbuf_tap_"):
        return "clock taps"
    if instance.startswith("clkbuf_macro_"):
        return "clock macro buffers"
    if instance.startswith("clkbuf_"):
        return "clock local leaves" if instance in leaves else "clock local roots and inner"
    if HOLD_NAMES.match(instance):
        return "hold buffers"
    if instance.startswith("spare_"):
        return "spares"
    if PORT_NAMES.match(instance):
        return "port cells"
    if base.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fillers and taps"
    if base.startswith("TIE"):
        return "tie cells"
    if base.startswith("ICG"):
        return "clock gates"
    if is_register(master):
        return "registers"
    return "combinational"


def classify(def_path, platform):
    """Every instance with its master, part and Vt class, and the net data for further tracing."""
    masters = read_lef(lef_files(platform))
    components, nets = read_def(def_path)
    unknown = sorted({master for master in components.values() if master not in masters})
    if unknown:
        raise SystemExit(f"layout_cells: masters without LEF: {' '.join(unknown[:10])}")
    outputs, loads = drivers_and_loads(components, nets, masters)
    leaves = set()
    for instance in components:
        if instance.startswith("clkbuf_"):
            for net in outputs.get(instance, []):
                if any(is_clock_sink(components, masters, load, pin) for load, pin in loads[net]):
                    leaves.add(instance)
    cells = {}
    for instance, master in components.items():
        cells[instance] = {"master": master, "part": part_of(instance, master, masters, leaves),
                           "vt": vt_of(master), "area": masters[master]["area"]}
    return cells, masters, components, outputs, loads
