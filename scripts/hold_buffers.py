#!/usr/bin/env python3
"""Hold buffers of a layout by the kind of endpoint that they delay, and by the stage that added them."""

import argparse
import os
import pathlib
import sys

import layout_cells

KINDS = ["register D", "scan-in", "scan enable", "macro input", "gate enable", "output port", "logic", "other",
         "mixed"]


def endpoint_kind(components, masters, instance, pin):
    if instance == "PIN":
        return "output port"
    master = components[instance]
    base = layout_cells.base_of(master)
    if masters[master]["block"]:
        return "macro input"
    if base.startswith("ICG"):
        return "gate enable" if pin in ("ENA", "SE") else "other"
    if layout_cells.is_register(master):
        return {"D": "register D", "SI": "scan-in", "SE": "scan enable"}.get(pin, "other")
    return "logic"


def hold_names(path):
    """Names of the hold buffers in a DEF's components, read without its nets."""
    names = set()
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[:1] == ["-"]:
                name = layout_cells.plain(words[1])
                if layout_cells.HOLD_NAMES.match(name):
                    names.add(name)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="an earlier stage's layout, in flow order; a buffer counts for the first that has it")
    args = parser.parse_args()

    for path in [args.layout] + [stage.partition("=")[2] for stage in args.stage]:
        if not pathlib.Path(path).is_file():
            print(f"hold_buffers: FAIL, no file at {path}")
            return 1
    cells, masters, components, outputs, loads = layout_cells.classify(args.layout, args.platform)
    buffers = sorted(name for name, cell in cells.items() if cell["part"] == "hold buffers")
    if not buffers:
        print("hold_buffers: FAIL, the layout has no hold buffers")
        return 1

    # Endpoints behind each buffer, through further hold buffers
    def endpoints(name, seen):
        found = []
        for net in outputs.get(name, []):
            for instance, pin in loads[net]:
                if instance in seen:
                    continue
                if instance != "PIN" and cells[instance]["part"] == "hold buffers":
                    seen.add(instance)
                    found += endpoints(instance, seen)
                else:
                    found.append((instance, pin))
        return found

    # Stage of each buffer
    stage_of = {}
    for stage in args.stage:
        label, _, path = stage.partition("=")
        for name in hold_names(path):
            stage_of.setdefault(name, label)

    table = {}
    served = {}
    unconnected = []
    for name in buffers:
        found = endpoints(name, {name})
        if not found:
            unconnected.append(name)
            kind = "other"
        else:
            kinds = {endpoint_kind(components, masters, instance, pin) for instance, pin in found}
            kind = kinds.pop() if len(kinds) == 1 else "mixed"
            for instance, pin in found:
                endpoint = endpoint_kind(components, masters, instance, pin)
                served.setdefault(endpoint, set()).add((instance, pin))
        stage = stage_of.get(name, "later")
        for key in ((kind,), (kind, stage), ("all",), ("all", stage)):
            entry = table.setdefault(key, [0, 0.0])
            entry[0] += 1
            entry[1] += cells[name]["area"]

    # Stages in flow order, and "later" for buffers that no named stage has
    stages = [stage.partition("=")[0] for stage in args.stage] + ["later"]
    stages = [stage for stage in stages if ("all", stage) in table]
    print(f"{'endpoint kind':<16}{'buffers':>9}{'area um2':>11}{'endpoints':>11}"
          + "".join(f"{stage:>12}" for stage in stages))
    for kind in KINDS + ["all"]:
        if (kind,) not in table:
            continue
        count, area = table[(kind,)]
        if kind == "all":
            reached = sum(len(pins) for pins in served.values())
        else:
            reached = len(served.get(kind, ()))
        print(f"{kind:<16}{count:>9,d}{area:>11.1f}{reached:>11,d}"
              + "".join(f"{table.get((kind, stage), [0])[0]:>12,d}" for stage in stages))
    if unconnected:
        print(f"hold_buffers: {len(unconnected)} buffers drive nothing, e.g. {unconnected[:3]}")
    print()
    by_master = {}
    for name in buffers:
        by_master[cells[name]["master"]] = by_master.get(cells[name]["master"], 0) + 1
    print("cells: " + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
