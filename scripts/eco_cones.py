#!/usr/bin/env python3
"""Functional patch for the ECO: the fan-in cones of the changed registers, from the patched netlist.

The patched RTL is synthesized with the release's script, which restructures logic well away from
the change, so the two netlists are matched by function, not by structure. Every net of both is
simulated under the same random patterns at the registers, ports and macro pins (named alike in
both). Each changed register's D cone is walked back from the patched netlist until it reaches a net
whose values equal those of a released net, which is then reused by name; the rest is copied. A
match by simulation is no proof: the equivalence check of the ECO's netlist against the patched RTL
is. The result is a Tcl file of lists for the layout script, and a summary with the counts that the
ECO's goals are derived from.
"""
import argparse
import gzip
import hashlib
import random
import re
import sys
from pathlib import Path

SIZE = re.compile(r"(x\d+(p\d+)?|xp\d+)_ASAP7_75t_[A-Z]+$")
REGISTER = re.compile(r"^(DFF|SDF)")


def glob(pattern, name):
    """Pattern match where only * is a wildcard, since register names hold brackets."""
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def plain(name):
    """Verilog escaped identifier to the plain name that the database uses."""
    return name.strip()[1:] if name.strip().startswith("\\") else name.strip()


def function(master):
    """Cell function without size and threshold voltage: NAND2xp5_ASAP7_75t_SL -> NAND2."""
    return SIZE.sub("", master)


def read_directions(lefs):
    directions = {}
    macro = pin = None
    for lef in lefs:
        for line in Path(lef).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}       # name -> (master, {pin: net})
        self.driver = {}      # net -> (cell, pin)
        self.ports = set()
        self.directions = directions
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(errors="replace"), flags=re.S)
        for statement in self.statements(text):
            words = statement.split()
            if not words or words[0] in ("module", "endmodule", "wire", "assign"):
                if words and words[0] == "assign":
                    raise SystemExit(f"eco_cones: assign statements are not read ({path})")
                continue
            if words[0] in ("input", "output", "inout"):
                self.ports.update(self.port_names(statement))
                continue
            self.read_instance(statement, path)
        if not self.cells:
            raise SystemExit(f"eco_cones: no cells read from {path}")

    @staticmethod
    def statements(text):
        statement = []
        index = 0
        while index < len(text):
            char = text[index]
            if char == "\\":
                end = index
                while end < len(text) and not text[end].isspace():
                    end += 1
                statement.append(text[index:end])
                index = end
                continue
            if char == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(char)
            index += 1
        if "".join(statement).strip() not in ("", "endmodule"):
            yield "".join(statement).strip()

    def read_instance(self, statement, path):
        match = re.match(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"eco_cones: unread statement in {path}: {statement[:120]}")
        master, name, body = match[1], plain(match[2]), match[3]
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()\\]|\\\S+\s)*)\)", body):
            expression = expression.strip()
            if not expression:
                continue
            if expression.startswith("{"):
                parts = self.split_concatenation(expression[1:-1])
                for bit, net in enumerate(reversed(parts)):
                    pins[f"{pin}[{bit}]"] = plain(net)
            else:
                pins[pin] = plain(expression)
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if "'" in net:
                raise SystemExit(f"eco_cones: constant {net} on {name}/{pin} is not read")
            direction = self.directions.get((master, pin))
            if direction is None:
                raise SystemExit(f"eco_cones: no direction for {master}/{pin} in the LEFs")
            if direction == "output":
                self.driver[net] = (name, pin)

    @staticmethod
    def split_concatenation(text):
        parts = []
        current = ""
        index = 0
        while index < len(text):
            char = text[index]
            if char == "\\":
                end = index
                while end < len(text) and not text[end].isspace():
                    end += 1
                current += text[index:end] + " "
                index = end
                continue
            if char == ",":
                parts.append(current.strip())
                current = ""
            else:
                current += char
            index += 1
        parts.append(current.strip())
        return [part for part in parts if part]

    @staticmethod
    def port_names(line):
        line = line.strip().rstrip(";")
        match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", line)
        names = [name.strip() for name in match[5].split(",") if name.strip()]
        if not match[2]:
            return names
        high, low = int(match[3]), int(match[4])
        step = 1 if high >= low else -1
        return [f"{name}[{bit}]" for name in names for bit in range(low, high + step, step)]

    def is_leaf(self, cell):
        master = self.cells[cell][0]
        return bool(REGISTER.match(master)) or master.startswith("fake") or master.startswith("ICG")

    def signatures(self, functions, patterns):
        """Values of every net under the same random patterns at the registers, ports and macros."""
        memo = {}
        mask = (1 << patterns) - 1

        def leaf(text):
            seed = int.from_bytes(hashlib.sha256(text.encode()).digest()[:8], "little")
            return random.Random(seed).getrandbits(patterns)

        def value(net):
            stack = [net]
            while stack:
                top = stack[-1]
                if top in memo:
                    stack.pop()
                    continue
                if top not in self.driver:
                    memo[top] = leaf("port:" + top) if top in self.ports else None
                    stack.pop()
                    continue
                cell, pin = self.driver[top]
                master, pins = self.cells[cell]
                if self.is_leaf(cell):
                    memo[top] = leaf(f"{cell}/{pin}")
                    stack.pop()
                    continue
                inputs = {p: n for p, n in pins.items() if self.directions[(master, p)] == "input"}
                waiting = [n for n in inputs.values() if n not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                if any(memo[n] is None for n in inputs.values()):
                    memo[top] = None
                else:
                    expression = functions.get((function(master), pin))
                    if expression is None:
                        raise SystemExit(f"eco_cones: no Liberty function for {master}/{pin}")
                    result = eval(expression, {}, {p: memo[n] for p, n in inputs.items()})
                    memo[top] = result & mask
                stack.pop()
            return memo[net]

        return value


def read_functions(libraries):
    """Liberty output functions as Python expressions on integers, by cell function and pin."""
    functions = {}
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        cell = pin = None
        with opener(library, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = function(match[1])
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match[1]
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match[1].replace("!", "~").replace("*", "&").replace("+", "|")
                    if re.search(r"[^\w\s~&|^()]", expression):
                        raise SystemExit(f"eco_cones: unread function {match[1]} of {cell}/{pin}")
                    expression = re.sub(r"\b1\b", "(-1)", expression)
                    functions[(cell, pin)] = compile(expression, cell, "eval")
    if not functions:
        raise SystemExit("eco_cones: no Liberty functions read")
    return functions


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--released", required=True, help="final netlist of the released layout")
    parser.add_argument("--registers", required=True, help="file of the changed registers' name patterns")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--least", type=int, default=24, help="fewest ones and zeros of a matched net")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    patched = Netlist(args.patched, directions)
    released = Netlist(args.released, directions)
    patterns = [line.split("#")[0].strip() for line in Path(args.registers).read_text().splitlines()]
    patterns = [pattern for pattern in patterns if pattern]

    # Changed registers, by name in both netlists
    registers = sorted(name for name in patched.cells
                       if REGISTER.match(patched.cells[name][0])
                       and any(glob(pattern, name) for pattern in patterns))
    if not registers:
        raise SystemExit("eco_cones: no register of the patched netlist matches " + " ".join(patterns))
    for pattern in patterns:
        if not any(glob(pattern, name) for name in registers):
            raise SystemExit(f"eco_cones: pattern {pattern} matches no register")
    missing = [name for name in registers if name not in released.cells]
    if missing:
        raise SystemExit("eco_cones: registers not in the released netlist: " + " ".join(missing))

    functions = read_functions(args.liberty)
    patched_value = patched.signatures(functions, args.patterns)
    released_value = released.signatures(functions, args.patterns)
    known = {}
    for net in list(released.driver) + sorted(released.ports):
        signature = released_value(net)
        if signature is not None:
            known.setdefault(signature, net)

    # Registers whose D function did not change are reported, and left alone
    unchanged = [name for name in registers
                 if patched_value(patched.cells[name][1]["D"]) == released_value(released.cells[name][1]["D"])]

    # Walk back from each changed D pin; stop at a net that the released netlist has
    copied = {}
    reused = {}
    new_nets = set()
    order = []
    work = []
    for name in registers:
        if name in unchanged:
            continue
        work.append(patched.cells[name][1]["D"])
    seen = set()
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        signature = patched_value(net)
        if signature is None:
            raise SystemExit(f"eco_cones: net {net} of the patched netlist depends on an undriven net")
        # A net that is rarely 0 or rarely 1 says too little to be matched, and is copied
        ones = bin(signature).count("1")
        if signature in known and min(ones, args.patterns - ones) >= args.least:
            reused[net] = known[signature]
            continue
        if net not in patched.driver:
            raise SystemExit(f"eco_cones: net {net} has no driver and no match in the released netlist")
        cell, _ = patched.driver[net]
        if patched.is_leaf(cell):
            raise SystemExit(f"eco_cones: {net} is driven by {cell}, which the released netlist lacks")
        new_nets.add(net)
        if cell not in copied:
            copied[cell] = patched.cells[cell]
            order.append(cell)
            master, pins = copied[cell]
            for pin, pin_net in pins.items():
                if directions[(master, pin)] == "input":
                    work.append(pin_net)
                else:
                    new_nets.add(pin_net)

    # Names in the database
    cell_names = {cell: f"{args.prefix}cell_{index}" for index, cell in enumerate(order)}
    net_names = {net: f"{args.prefix}net_{index}" for index, net in enumerate(sorted(new_nets))}

    def target(net):
        if net in net_names:
            return ["new", net_names[net]]
        released_net = reused[net]
        if released_net in released.ports and released_net not in released.driver:
            return ["port", released_net]
        cell, pin = released.driver[released_net]
        return ["pin", cell, pin]

    # Old cone cells that the change leaves without loads, in the released netlist
    loads = {}
    for name, (master, pins) in released.cells.items():
        for pin, net in pins.items():
            if directions.get((master, pin)) == "input":
                loads.setdefault(net, set()).add((name, pin))
    dead = []
    work = []
    for name in registers:
        if name in unchanged:
            continue
        d_net = released.cells[name][1]["D"]
        loads[d_net].discard((name, "D"))
        work.append(d_net)
    reused_nets = {reused[net] for net in reused}
    while work:
        net = work.pop()
        if loads.get(net) or net in released.ports or net in reused_nets or net not in released.driver:
            continue
        cell, _ = released.driver[net]
        master, pins = released.cells[cell]
        if released.is_leaf(cell) or cell in dead:
            continue
        outputs = [n for p, n in pins.items() if directions[(master, p)] == "output"]
        if any(loads.get(n) for n in outputs):
            continue
        dead.append(cell)
        for pin, pin_net in pins.items():
            if directions[(master, pin)] == "input":
                loads[pin_net].discard((cell, pin))
                work.append(pin_net)

    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco_cones.py; do not edit\n")
        out.write(f"set eco_registers [list {' '.join(tcl_word(name) for name in registers if name not in unchanged)}]\n")
        out.write("set eco_nets [list " + " ".join(tcl_word(name) for name in sorted(net_names.values())) + "]\n")
        out.write("set eco_cells {}\n")
        for cell in order:
            master, pins = copied[cell]
            connections = " ".join(
                "{" + pin + " " + " ".join(tcl_word(word) for word in target(net)) + "}"
                for pin, net in sorted(pins.items()))
            out.write(f"lappend eco_cells [list {cell_names[cell]} {master} [list {connections}]]\n")
        out.write(f"set eco_dead_count {len(dead)}\n")
        out.write("set eco_d_pins {}\n")
        for name in registers:
            if name in unchanged:
                continue
            d_net = patched.cells[name][1]["D"]
            out.write("lappend eco_d_pins [list " + tcl_word(name) + " [list "
                      + " ".join(tcl_word(word) for word in target(d_net)) + "]]\n")

    # Nets whose pins change: new nets, released nets that the new cones read, and released nets that
    # lose a load but keep others
    lost = set()
    for cell in dead:
        master, pins = released.cells[cell]
        for pin, net in pins.items():
            if directions[(master, pin)] == "input":
                lost.add(net)
    for name in registers:
        if name not in unchanged:
            lost.add(released.cells[name][1]["D"])
    dead_outputs = {net for cell in dead for pin, net in released.cells[cell][1].items()
                    if directions[(released.cells[cell][0], pin)] == "output"}
    touched = set(net_names.values()) | {reused[net] for net in reused} | (lost - dead_outputs)

    with open(args.summary, "w") as out:
        out.write(f"registers matched: {len(registers)}\n")
        for name in registers:
            out.write(f"  {name}{' (D unchanged)' if name in unchanged else ''}\n")
        out.write(f"cells copied: {len(order)}\n")
        for cell in order:
            out.write(f"  {cell_names[cell]} {copied[cell][0]} (patched netlist {cell})\n")
        out.write(f"nets reused: {len(reused)}\n")
        for net in sorted(reused):
            out.write(f"  {reused[net]}\n")
        out.write(f"new nets: {len(net_names)}\n")
        out.write(f"nets touched: {len(touched)}\n")
        out.write(f"released cells left without loads: {len(dead)}\n")
        for cell in sorted(dead):
            out.write(f"  {cell} {released.cells[cell][0]}\n")
    print(f"eco_cones: {len(registers) - len(unchanged)} registers changed, {len(order)} cells copied, "
          f"{len(reused)} nets reused, {len(dead)} released cells left without loads, {len(touched)} nets touched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
