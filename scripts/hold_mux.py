#!/usr/bin/env python3
"""Count the hold multiplexers of a flat gate-level netlist, by unit and by enable.

A hold multiplexer is logic in front of a register's D pin that gives the register's own output
back to it under a select: the register holds while the select stands at its hold value. After
technology mapping such a multiplexer is rarely one mux cell; it is an AND-OR-invert with an
inverter, or it is merged with the logic of the new value. It is therefore found by function:
the fan-in cone of D is taken a few gate levels deep (buffers are looked through), its truth
table is computed over the cone's leaves, and the register counts when its own output is a leaf
and a cube of at most MAX_LITERALS other leaves makes D equal to that output. The cube is the
register's hold condition. Outputs of the register's own vector are no select, because a count
holds its upper bits by its own carry without any multiplexer. Registers whose hold conditions have the same nets form one enable
group, which is what one clock gate can serve.

    hold_mux.py --lib CELLS.lib NETLIST.v --out REPORT.txt [--groups GROUPS.csv]

Every cell of the netlist must be a register, a known macro or pad, or a cell whose function the
Liberty file gives; anything else, or a line that cannot be parsed, ends the run with exit 1.
"""
import argparse
import collections
import itertools
import re
import sys

MAX_DEPTH = 5
MAX_LEAVES = 12
MAX_LITERALS = 2

REGISTER = re.compile(r"^sg13g2_(s?dfrbp|s?dfrbpq|dfrbpq|sdfbbp|dllrq|dlhq|dlhr|dlhrq|dllr|sdfrbp|sdfrbpq)_\d+$")
OPAQUE = re.compile(r"^(RM_IHPSG13_|sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|sg13g2_fill|sg13g2_decap|sg13g2_tie|sg13g2_slgcp|sg13g2_lgcp|sg13g2_antenna)")


def parse_liberty(path):
    """cell -> (input pins, output pin, function) for one-output combinational cells."""
    cells = {}
    text = open(path).read()
    for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = block.split(")", 1)[0].strip().strip('"')
        pins = re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*pin\s*\(|\Z)", block, re.S)
        inputs, outputs = [], []
        for pin, body in pins:
            direction = re.search(r"direction\s*:\s*\"?(\w+)", body)
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", body)
            if direction and direction.group(1) == "input":
                inputs.append(pin)
            elif direction and direction.group(1) == "output" and function:
                outputs.append((pin, function.group(1)))
        if len(outputs) == 1 and not re.search(r"ff\s*\(|latch\s*\(|statetable", block):
            cells[name] = (inputs, outputs[0][0], outputs[0][1])
    return cells


class Function:
    """A Liberty function expression, evaluated on integers as bit-parallel truth tables."""

    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[()!'*&+|^]|\s)")

    def __init__(self, text):
        self.tokens = [t for t in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!'*&+|^01]", text)]
        self.text = text
        self.pos = 0
        self.tree = self.parse_or()
        if self.pos != len(self.tokens):
            raise ValueError(f"cannot parse function {text!r}")

    def peek(self):
        return self.tokens[self.pos] if self.pos < len(self.tokens) else None

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.pos += 1
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.pos += 1
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_not()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.pos += 1
                node = ("and", node, self.parse_not())
            elif token is not None and (token == "(" or token == "!" or re.match(r"\w", token)):
                node = ("and", node, self.parse_not())
            else:
                return node

    def parse_not(self):
        if self.peek() == "!":
            self.pos += 1
            return ("not", self.parse_not())
        node = self.parse_atom()
        while self.peek() == "'":
            self.pos += 1
            node = ("not", node)
        return node

    def parse_atom(self):
        token = self.peek()
        if token == "(":
            self.pos += 1
            node = self.parse_or()
            if self.peek() != ")":
                raise ValueError(f"cannot parse function {self.text!r}")
            self.pos += 1
            return node
        if token is None:
            raise ValueError(f"cannot parse function {self.text!r}")
        self.pos += 1
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    def evaluate(self, values, full, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return full if node[1] else 0
        if kind == "not":
            return full ^ self.evaluate(values, full, node[1])
        left = self.evaluate(values, full, node[1])
        right = self.evaluate(values, full, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


def parse_netlist(path):
    """Return (cells, drivers): cells as (name, master, {pin: net}), drivers as net -> cell."""
    text = open(path).read()
    module = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
    if not module:
        raise ValueError("no module in the netlist")
    body = re.sub(r"/\*.*?\*/", "", module.group(1), flags=re.S)
    cells = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire)\b", statement):
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ValueError(f"cannot parse netlist statement: {statement[:120]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", connections):
            pins[pin] = net.strip()
        cells.append((name.lstrip("\\").strip(), master, pins))
    return cells


def unit_of(name):
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        unit = parts[1]
        sub = parts[2] if len(parts) > 3 and parts[2].startswith("u_") else ""
        return unit, sub
    if parts[0] == "u_core":
        return "u_core", ""
    return "top", ""


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--groups")
    parser.add_argument("--registers", help="CSV of hold multiplexers by RTL register")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    library = parse_liberty(args.lib)
    functions = {name: Function(function) for name, (_, _, function) in library.items()}
    cells = parse_netlist(args.netlist)

    driver = {}
    registers = []
    unknown = collections.Counter()
    for name, master, pins in cells:
        if REGISTER.match(master):
            registers.append((name, master, pins))
            continue
        if OPAQUE.match(master):
            continue
        if master not in library:
            unknown[master] += 1
            continue
        inputs, output, _ = library[master]
        if output not in pins:
            continue
        missing = [pin for pin in inputs if pin not in pins]
        if missing:
            raise ValueError(f"{name} ({master}) lacks pins {missing}")
        driver[pins[output]] = (name, master, pins)
    if unknown:
        for master, count in unknown.items():
            print(f"error: no function for cell {master} ({count} instances)", file=sys.stderr)
        return 1

    def through_buffers(net):
        seen = 0
        while net in driver and seen < 20:
            name, master, pins = driver[net]
            inputs, output, _ = library[master]
            if len(inputs) == 1 and library[master][2].strip("() ") == inputs[0]:
                net = pins[inputs[0]]
                seen += 1
            else:
                break
        return net

    # the outputs of each register vector, so that a count's own carry is not taken for a select
    vector_of_net = {}
    for name, master, pins in registers:
        if "Q" in pins:
            vector_of_net[through_buffers(pins["Q"])] = re.sub(r"\[\d+\]", "[]", name.split("$")[0])

    def hold_condition(q_net, d_net, vector):
        q_net = through_buffers(q_net)
        root = through_buffers(d_net)
        # grow the cone level by level
        leaves = {root}
        gates = {}
        for _ in range(MAX_DEPTH):
            grown = set()
            for net in leaves:
                if net == q_net or net not in driver or net in gates:
                    grown.add(net)
                    continue
                name, master, pins = driver[net]
                inputs = library[master][0]
                gates[net] = (master, {pin: through_buffers(pins[pin]) for pin in inputs})
                grown.update(gates[net][1].values())
            grown = {net for net in grown if net not in gates}
            if len(grown) > MAX_LEAVES:
                break
            leaves = grown
        # drop gates whose inputs were not all kept as leaves or gates
        leaves = sorted(leaves)
        if q_net not in leaves or len(leaves) > MAX_LEAVES:
            return None
        size = 1 << len(leaves)
        full = (1 << size) - 1
        values = {}
        for index, net in enumerate(leaves):
            pattern = 0
            block = 1 << index
            for start in range(0, size, 2 * block):
                pattern |= ((1 << block) - 1) << (start + block)
            values[net] = pattern

        def value(net):
            if net in values:
                return values[net]
            master, inputs = gates[net]
            result = functions[master].evaluate({pin: value(source) for pin, source in inputs.items()}, full)
            values[net] = result
            return result

        try:
            d_table = value(root)
        except KeyError:
            return None
        q_table = values[q_net]
        others = [net for net in leaves if net != q_net and vector_of_net.get(net) != vector]
        for count in range(1, MAX_LITERALS + 1):
            for chosen in itertools.combinations(others, count):
                for polarity in itertools.product((0, 1), repeat=count):
                    mask = full
                    for net, bit in zip(chosen, polarity):
                        mask &= values[net] if bit else full ^ values[net]
                    if mask and not ((d_table ^ q_table) & mask):
                        return tuple(zip(chosen, polarity))
        return None

    by_unit = collections.Counter()
    registers_by_unit = collections.Counter()
    groups = collections.defaultdict(list)
    by_register = collections.defaultdict(lambda: [0, 0])
    for name, master, pins in registers:
        base = re.sub(r"\[\d+\]", "[]", name.split("$")[0])
        by_register[base][0] += 1
        unit = unit_of(name)
        registers_by_unit[unit] += 1
        if "D" not in pins or "Q" not in pins:
            continue
        condition = hold_condition(pins["Q"], pins["D"], base)
        if condition is None:
            continue
        by_unit[unit] += 1
        by_register[base][1] += 1
        key = tuple(sorted(f"{'' if bit else '!'}{net}" for net, bit in condition))
        groups[key].append(name)

    total = sum(by_unit.values())
    with open(args.out, "w") as report:
        report.write(f"# hold multiplexers, generated by scripts/hold_mux.py{(' for ' + args.title) if args.title else ''}\n")
        report.write(f"# netlist {args.netlist}\n")
        report.write(f"# cone depth {MAX_DEPTH}, at most {MAX_LEAVES} leaves, hold cube of at most {MAX_LITERALS} literals\n")
        report.write(f"{'unit':<12} {'block':<14} {'registers':>9} {'hold muxes':>10}\n")
        for unit in sorted(registers_by_unit):
            report.write(f"{unit[0]:<12} {unit[1] or '-':<14} {registers_by_unit[unit]:>9} {by_unit[unit]:>10}\n")
        report.write(f"{'total':<12} {'':<14} {sum(registers_by_unit.values()):>9} {total:>10}\n")
        sizes = collections.Counter()
        for members in groups.values():
            size = len(members)
            band = "1" if size == 1 else "2-3" if size <= 3 else "4-7" if size <= 7 else "8-15" if size <= 15 else "16+"
            sizes[band] += size
        report.write("\nhold muxes by the size of their enable group\n")
        for band in ("1", "2-3", "4-7", "8-15", "16+"):
            report.write(f"  group of {band:<5} {sizes[band]:>6}\n")
        report.write(f"  groups      {len(groups):>6}\n")
    if args.groups:
        with open(args.groups, "w") as out:
            out.write("registers,unit,block,hold condition,first register\n")
            for key, members in sorted(groups.items(), key=lambda item: -len(item[1])):
                unit = unit_of(members[0])
                out.write(f"{len(members)},{unit[0]},{unit[1]},{' & '.join(key)},{members[0]}\n")
    if args.registers:
        with open(args.registers, "w") as out:
            out.write("register,bits,hold muxes\n")
            for base, (bits, holds) in sorted(by_register.items()):
                out.write(f"{base},{bits},{holds}\n")
    print(open(args.out).read(), end="")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ValueError as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)
