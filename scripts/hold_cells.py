#!/usr/bin/env python3
"""Delay per area of the kit's hold cells against the buffers that hold repair uses, and what a layout's
hold buffers would come to if the same delay were built from the best hold cell."""

import argparse
import collections
import re
import sys

import liberty

HOLD_NAMES = re.compile(r"^hold(\d+|_route_\d+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def delay(cell, slew, load):
    """Mean of the rise and fall delay from A to Y, ps."""
    output = cell.child("pin", "Y")
    values = []
    for timing in output.children("timing"):
        if timing.value("related_pin") != "A":
            continue
        values += [liberty.lookup(timing.child(kind), slew, load) for kind in ("cell_rise", "cell_fall")]
    if len(values) != 2:
        raise KeyError(f"{cell.name}: no single A to Y arc")
    return sum(values) / 2


def read_lef(path, names):
    """Width in sites and the layers and shape counts of pins A and Y, per macro."""
    site = None
    found = {}
    macro = pin = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and site is None and len(words) == 2:
                site = "next"
            elif site == "next" and words[0] == "SIZE":
                site = float(words[1])
            elif words[0] == "MACRO":
                macro = words[1] if words[1] in names else None
                if macro:
                    found[macro] = {"width": None, "pins": collections.defaultdict(collections.Counter)}
            elif macro and words[0] == "SIZE":
                found[macro]["width"] = float(words[1])
            elif macro and words[0] == "PIN":
                pin = words[1] if words[1] in ("A", "Y") else None
            elif macro and pin and words[0] == "LAYER":
                layer = words[1]
            elif macro and pin and words[0] == "RECT":
                found[macro]["pins"][pin][layer] += 1
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    missing = sorted(set(names) - set(found))
    if missing or not isinstance(site, float):
        raise KeyError(f"{path}: no site width or no macro {', '.join(missing)}")
    for macro in found.values():
        macro["sites"] = round(macro["width"] / site)
    return found


def hold_buffers(path):
    counts = collections.Counter()
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and HOLD_NAMES.match(match.group(1)):
                    counts[match.group(2)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ff", nargs="+", required=True, help="FF Liberty files (INVBUF, LVT and SLVT)")
    parser.add_argument("--ss", nargs="+", required=True, help="SS Liberty files (INVBUF, LVT and SLVT)")
    parser.add_argument("--lef", required=True, help="the kit's LVT cell LEF")
    parser.add_argument("--def", dest="layout", help="a final layout, for its hold buffers")
    parser.add_argument("--cells", nargs="+", default=["BUFx2_ASAP7_75t_L"] +
                        [f"HB{n}xp67_ASAP7_75t_L" for n in range(1, 5)])
    parser.add_argument("--slew", type=float, default=10.0, help="input slew, ps")
    parser.add_argument("--load", type=float, default=1.44, help="output load, fF")
    arguments = parser.parse_args()

    counts = hold_buffers(arguments.layout) if arguments.layout else collections.Counter()
    if arguments.layout and not counts:
        print(f"hold_cells: FAIL, no hold buffers in {arguments.layout}")
        return 1
    names = sorted(set(arguments.cells) | set(counts))
    fast = liberty.cells(arguments.ff, names)
    slow = liberty.cells(arguments.ss, names)
    lef = read_lef(arguments.lef, [n for n in arguments.cells])

    print(f"Cells at {arguments.slew:g} ps input slew and {arguments.load:g} fF load, delay the mean of rise and fall")
    print(f"{'cell':<22} {'area um2':>8} {'FF ps':>7} {'FF ps/um2':>9} {'SS ps':>7} {'SS ps/um2':>9} "
          f"{'A cap SS fF':>11} {'sites':>5}  pins")
    rate = {}
    for name in arguments.cells:
        area = float(fast[name].value("area"))
        fast_delay = delay(fast[name], arguments.slew, arguments.load)
        slow_delay = delay(slow[name], arguments.slew, arguments.load)
        rate[name] = fast_delay / area
        capacitance = float(slow[name].child("pin", "A").value("capacitance"))
        pins = "; ".join(f"{pin} " + ", ".join(f"{layer} x{count}" for layer, count in layers.items())
                         for pin, layers in sorted(lef[name]["pins"].items()))
        print(f"{name:<22} {area:>8.4f} {fast_delay:>7.2f} {rate[name]:>9.1f} {slow_delay:>7.2f} "
              f"{slow_delay / area:>9.1f} {capacitance:>11.3f} {lef[name]['sites']:>5}  {pins}")

    if not counts:
        return 0
    best = max((name for name in arguments.cells if name.startswith("HB")), key=lambda name: rate[name])
    print(f"\nHold buffers of {arguments.layout}, at the same conditions; the same FF delay from {best} "
          f"({rate[best]:.1f} ps/um2)")
    # One for one, each buffer becomes the smallest hold cell with at least its delay.
    holds = sorted((name for name in arguments.cells if name.startswith("HB")),
                   key=lambda name: delay(fast[name], arguments.slew, arguments.load))
    print(f"{'cell':<22} {'count':>6} {'area um2':>9} {'FF ps each':>10} {'as hold cells um2':>17} "
          f"{'one for one':>22} {'um2':>7}")
    total_count = total_area = total_equal = total_single = 0.0
    for name, count in sorted(counts.items()):
        area = float(fast[name].value("area"))
        each = delay(fast[name], arguments.slew, arguments.load)
        equal = count * each / rate[best]
        total_count += count
        total_area += count * area
        total_equal += equal
        single = next((h for h in holds if delay(fast[h], arguments.slew, arguments.load) >= each), holds[-1])
        single_area = count * float(fast[single].value("area"))
        total_single += single_area
        print(f"{name:<22} {count:>6} {count * area:>9.1f} {each:>10.2f} {equal:>17.1f} {single:>22} "
              f"{single_area:>7.1f}")
    print(f"{'all':<22} {int(total_count):>6} {total_area:>9.1f} {'':>10} {total_equal:>17.1f} {'':>22} "
          f"{total_single:>7.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
