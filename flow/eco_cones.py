#!/usr/bin/env python3
"""Finds the registers and outputs whose function a resynthesized netlist changes, and writes their
fan-in cones as a Tcl patch for the routed database."""

import argparse
import gzip
import re
import subprocess
import sys
from pathlib import Path

INSTANCE = re.compile(r"^  (\S+) (\\\S+|\S+)\s*\(\n(.*?)\n  \);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
PORT = re.compile(r"^  (input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", re.M)
STOP = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram|fakeregfile)")
REGISTER = re.compile(r"^(DFF|SDF)")
CONSTANTS = {"1'b0": "false", "1'b1": "true"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def register_key(name):
    """Register names keep their RTL name; the suffix after $ follows the inferred flop type."""
    return name.split("$")[0]


def read_liberty(paths):
    """Output pins and their Boolean functions for every cell."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            direction = {}
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    functions[cell].setdefault(pin, None)
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if cell and pin and match:
                    functions[cell][pin] = match.group(1)
    return functions


def smt_expression(function, inputs):
    """Liberty's !, *, + and ^ over pin names, in SMT-LIB prefix form."""
    tokens = re.findall(r"\w+|[!*+^()&|]", function)
    position = 0

    def parse_or():
        nonlocal position
        terms = [parse_xor()]
        while position < len(tokens) and tokens[position] in "+|":
            position += 1
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    def parse_xor():
        nonlocal position
        terms = [parse_and()]
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            terms.append(parse_and())
        result = terms[0]
        for term in terms[1:]:
            result = f"(xor {result} {term})"
        return result

    def parse_and():
        nonlocal position
        terms = [parse_not()]
        while position < len(tokens) and (tokens[position] in "*&" or tokens[position] == "(" or tokens[position] == "!"
                                          or re.match(r"\w", tokens[position])):
            if tokens[position] in "*&":
                position += 1
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def parse_not():
        nonlocal position
        if tokens[position] == "!":
            position += 1
            return f"(not {parse_not()})"
        if tokens[position] == "(":
            position += 1
            inner = parse_or()
            position += 1
            return inner
        name = tokens[position]
        position += 1
        if name not in inputs:
            raise ValueError(f"pin {name} of function {function}")
        return inputs[name]

    result = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot read function {function}")
    return result


class Netlist:
    def __init__(self, path, functions):
        text = Path(path).read_text()
        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
            for bit in bits:
                self.ports[bit] = direction
        self.cells = {}
        self.driver = {}
        for match in INSTANCE.finditer(text):
            master, name = match.group(1), plain(match.group(2))
            if master not in functions:
                sys.exit(f"{master} of {name} is in no Liberty file")
            pins = {}
            for pin, net in CONNECTION.findall(match.group(3)):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = net
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin.split("[")[0] in functions[master] and net:
                    self.driver[net] = (name, pin)
        self.registers = {register_key(name): name for name, (master, _) in self.cells.items() if REGISTER.match(master)}
        self.functions = functions

    def point_net(self, point):
        """The net that a point samples: a register's D, or the net of an output port."""
        if point in self.ports:
            return point if point in self.driver else None
        name = self.registers.get(point)
        return self.cells[name][1]["D"] if name else None

    def leaf(self, net):
        """A cone input's identity shared by both netlists, or None inside the cone."""
        if net in CONSTANTS:
            return ("constant", net)
        if self.ports.get(plain(net)) == "input":
            return ("port", plain(net))
        if net not in self.driver:
            sys.exit(f"net {net} has no driver")
        name, pin = self.driver[net]
        if STOP.match(self.cells[name][0]):
            key = register_key(name) if REGISTER.match(self.cells[name][0]) else name
            return ("instance", f"{key} {pin}")
        return None

    def cone(self, net):
        """Gates and leaves behind a net, up to registers, macros, clock gates and ports."""
        gates, leaves, stack = set(), set(), [net]
        while stack:
            net = stack.pop()
            leaf = self.leaf(net)
            if leaf:
                leaves.add(leaf)
                continue
            name, _ = self.driver[net]
            if name in gates:
                continue
            gates.add(name)
            master, pins = self.cells[name]
            stack.extend(value for pin, value in pins.items() if pin.split('[')[0] not in self.functions[master] and value)
        return gates, leaves

    def smt(self, net, prefix, out):
        """Defines every net of the cone as a Boolean; returns the SMT name of net."""
        names = {}

        def name_of(net):
            if net in names:
                return names[net]
            leaf = self.leaf(net)
            if leaf:
                if leaf[0] == "constant":
                    names[net] = CONSTANTS[net]
                else:
                    names[net] = "|leaf " + " ".join(leaf) + "|"
                return names[net]
            gate, pin = self.driver[net]
            master, pins = self.cells[gate]
            function = self.functions[master][pin]
            if function is None:
                sys.exit(f"{master} pin {pin} has no function")
            inputs = {input_pin: name_of(value) for input_pin, value in pins.items()
                      if input_pin.split('[')[0] not in self.functions[master] and value}
            names[net] = f"|{prefix} {net}|"
            out.append(f"(define-fun {names[net]} () Bool {smt_expression(function, inputs)})")
            return names[net]

        # Iterative order, so that deep cones stay within Python's recursion limit.
        order, stack, seen = [], [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.leaf(current):
                continue
            order.append(current)
            gate, _ = self.driver[current]
            master, pins = self.cells[gate]
            stack.extend(value for input_pin, value in pins.items() if input_pin.split('[')[0] not in self.functions[master] and value)
        for current in reversed(order):
            name_of(current)
        return name_of(net)


def differs(base, new, point, work):
    """True when the point's function differs, with leaves matched by name; undecided counts as different."""
    lines = ["(set-option :timeout 60000)"]
    base_net, new_net = base.point_net(point), new.point_net(point)
    body = []
    base_name = base.smt(base_net, "base", body)
    new_name = new.smt(new_net, "new", body)
    leaves = sorted({name for line in body for name in re.findall(r"\|leaf [^|]*\|", line)}
                    | {name for name in (base_name, new_name) if name.startswith("|leaf")})
    lines += [f"(declare-const {leaf} Bool)" for leaf in leaves] + body
    lines += [f"(assert (not (= {base_name} {new_name})))", "(check-sat)"]
    path = work / (re.sub(r"\W", "_", point) + ".smt2")
    path.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["z3", "-smt2", str(path)], capture_output=True, text=True).stdout.strip()
    if result not in ("sat", "unsat"):
        print(f"undecided {point}: {result}")
    return result != "unsat"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="resynthesized netlist")
    parser.add_argument("--base", required=True, help="synthesized netlist of the base layout")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions = read_liberty(args.lib)
    base = Netlist(args.base, functions)
    new = Netlist(args.netlist, functions)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # CANDIDATES
    # A point is compared when its cone reaches a new register or its leaves differ from the base's.
    added = sorted(set(new.registers) - set(base.registers))
    removed = sorted(set(base.registers) - set(new.registers))
    if removed:
        sys.exit(f"registers removed by the change: {' '.join(removed)}")
    points = sorted(set(new.registers) - set(added)) + sorted(p for p, d in new.ports.items() if d == "output")
    added_leaves = {("instance", f"{key} QN") for key in added}
    changed, compared = [], 0
    for point in points:
        net = new.point_net(point)
        if net is None or net in CONSTANTS:
            continue
        _, leaves = new.cone(net)
        base_net = base.point_net(point)
        if base_net is None:
            sys.exit(f"{point} has no driver in the base netlist")
        _, base_leaves = base.cone(base_net) if base_net not in CONSTANTS else (None, set())
        if not (leaves & added_leaves) and leaves == base_leaves:
            continue
        compared += 1
        if differs(base, new, point, work):
            changed.append(point)
    print(f"registers added {len(added)}: {' '.join(added)}")
    print(f"points compared {compared}, changed {len(changed)}: {' '.join(changed)}")

    # PATCH
    # Every gate and net of a changed cone is new, named after the resynthesized one with the prefix
    # (nets with a further "net_"), so that no cell and net share a name in the written netlist. Leaves
    # are the base layout's own registers, macros, clock gates and ports.
    def instance_name(name):
        return args.prefix + re.sub(r"\W", "_", name).strip("_")

    def reference(net):
        leaf = new.leaf(net)
        if leaf is None:
            return f"new {{{args.prefix}net_{re.sub(r'[^A-Za-z0-9_]', '_', plain(net)).strip('_')}}}"
        kind, value = leaf
        if kind == "instance" and value.split()[0] in added:
            return f"new {{{args.prefix}net_{re.sub(r'[^A-Za-z0-9_]', '_', plain(net)).strip('_')}}}"
        if kind == "instance" and REGISTER.match(new.cells.get(new.registers.get(value.split()[0], ""), ("",))[0]):
            return f"instance {{{base.registers[value.split()[0]]} {value.split()[1]}}}"
        return f"{kind} {{{value}}}"

    gates = set()
    for point in changed + added:
        gates |= new.cone(new.point_net(point))[0]
    lines = []
    for gate in sorted(gates):
        master, pins = new.cells[gate]
        lines.append(f"eco_cell {instance_name(gate)} {master}")
        for pin, net in sorted(pins.items()):
            if net:
                lines.append(f"eco_connect {instance_name(gate)} {pin} {reference(net)}")
    for key in added:
        name = new.registers[key]
        master, pins = new.cells[name]
        clock = pins["CLK"]
        sibling = next((other for other, (other_master, other_pins) in new.cells.items()
                        if REGISTER.match(other_master) and other_pins.get("CLK") == clock
                        and register_key(other) in base.registers), None)
        if sibling is None:
            sys.exit(f"no base register shares the clock of {name}")
        lines.append(f"eco_register {{{name}}} {master} {{{base.registers[register_key(sibling)]}}}")
        lines.append(f"eco_connect {{{name}}} D {reference(pins['D'])}")
        lines.append(f"eco_connect {{{name}}} QN {reference(pins['QN'])}")
    for point in changed:
        kind = "port" if point in new.ports else "register"
        target = point if kind == "port" else base.registers[point]
        lines.append(f"eco_sink {kind} {{{target}}} {reference(new.point_net(point))}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"cone cells {len(gates)}, sinks {len(changed)}, new registers {len(added)}")


if __name__ == "__main__":
    main()
