#!/usr/bin/env python3
"""Traces the enable of every clock gate cell in a gate-level netlist back to its startpoints."""

import argparse
import gzip
import itertools
import re
import sys
import time
from pathlib import Path

PASS, MISS, BROKEN = 0, 1, 2
CLOCK_GATE_CELL = re.compile(r"^ICG")
MAX_FUNCTION_INPUTS = 12


class CheckError(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(r'(\s+|\\\r?\n|/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([A-Za-z0-9_.+\-!*&|^\[\]\'~]+)|([(){}:;,])',
                           re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def attribute(self, name):
        return self.attributes.get(name)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


class LibertyTokens:
    def __init__(self, text, where):
        self.where = where
        self.tokens = []
        position = 0
        for match in LIBERTY_TOKEN.finditer(text):
            if match.start() != position:
                break
            position = match.end()
            if match.group(1) is None:
                self.tokens.append(match.group(2)[1:-1] if match.group(2) is not None else match.group(0))
            elif "\n" in match.group(1) and not match.group(1).startswith("\\"):
                self.tokens.append("\n")
        if position != len(text):
            raise CheckError(f"{where}: unreadable Liberty text {text[position:position + 30]!r}")
        self.position = 0

    def take(self, lines=False):
        """The next token. Line ends are skipped, except where a simple attribute may end at one."""
        while True:
            if self.position >= len(self.tokens):
                raise CheckError(f"{self.where}: the cell ends inside a group")
            self.position += 1
            token = self.tokens[self.position - 1]
            if lines or token != "\n":
                return token

    def peek(self):
        position = self.position
        while position < len(self.tokens) and self.tokens[position] == "\n":
            position += 1
        return self.tokens[position] if position < len(self.tokens) else None


def parse_group(tokens, group):
    """Reads attributes and groups up to the brace that closes group."""
    while True:
        name = tokens.take()
        if name == "}":
            return group
        mark = tokens.take()
        if mark == ":":
            # Some of the kit's files end a simple attribute with the line instead of a semicolon.
            value = [tokens.take()]
            while True:
                token = tokens.take(lines=True)
                if token in (";", "\n"):
                    break
                value.append(token)
            group.attributes[name] = " ".join(value)
        elif mark == "(":
            arguments = []
            while True:
                token = tokens.take()
                if token == ")":
                    break
                if token != ",":
                    arguments.append(token)
            # A complex attribute may end without its semicolon.
            if tokens.peek() == "{":
                tokens.take()
                group.groups.append(parse_group(tokens, Group(name, arguments)))
            else:
                if tokens.peek() == ";":
                    tokens.take()
                group.attributes.setdefault(name, " ".join(arguments))
        else:
            raise CheckError(f"{tokens.where}: unexpected {mark!r} after {name}")


def open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def cell_bodies(text, wanted):
    """Yields (name, text) for each wanted cell, the text running from its opening brace."""
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text, re.M):
        name = match.group(1)
        if name not in wanted:
            continue
        depth = 0
        for brace in re.compile(r"[{}]").finditer(text, match.end() - 1):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                yield name, text[match.end():brace.end()]
                break
        else:
            raise CheckError(f"cell {name} is not closed")


# FUNCTIONS
# Liberty expressions: ! and ' negate, * & and adjacency are and, + | are or, ^ is exclusive or.
def function_tokens(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]|\S", text)
    for token in tokens:
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", token):
            raise CheckError(f"unreadable function {text!r}")
    return tokens


def parse_function(text):
    tokens = function_tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = alternative()
            if take() != ")":
                raise CheckError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif token and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_\[\]]*", token):
            node = ("pin", token)
        else:
            raise CheckError(f"unreadable function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() is not None and (peek() in ("*", "&", "!", "(", "0", "1")
                                      or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_\[\]]*", peek())):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def alternative():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = alternative()
    if position != len(tokens):
        raise CheckError(f"unreadable function {text!r}")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "pin":
        return values[node[1]]
    if kind == "not":
        return not evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def function_pins(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(function_pins(child) for child in node[1:]))


def unateness(tree, pins):
    """Per input pin: +1 positive, -1 negative, 0 binate, None no effect."""
    if len(pins) > MAX_FUNCTION_INPUTS:
        raise CheckError(f"function of {len(pins)} inputs")
    result = {}
    for pin in pins:
        others = [name for name in pins if name != pin]
        rises = falls = False
        for bits in itertools.product((False, True), repeat=len(others)):
            values = dict(zip(others, bits))
            low = evaluate(tree, {**values, pin: False})
            high = evaluate(tree, {**values, pin: True})
            rises |= high and not low
            falls |= low and not high
        result[pin] = None if not (rises or falls) else (1 if not falls else -1 if not rises else 0)
    return result


# CELLS
class Cell:
    """What the trace needs of one Liberty cell: its kind, pin directions and functions."""

    def __init__(self, name, group):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pin = None
        self.enable_pin = None
        self.test_pin = None
        self.edge = None
        self.asynchronous = []
        self.kind = "combinational"
        pins = [(pin, pin.arguments[0]) for pin in group.children("pin")]
        for bus in group.children("bus"):
            self.directions[bus.arguments[0]] = bus.attribute("direction")
            pins += [(pin, pin.arguments[0]) for pin in bus.children("pin")]
        for pin, pin_name in pins:
            direction = pin.attribute("direction")
            if direction not in ("input", "output", "inout", "internal"):
                raise CheckError(f"{name}/{pin_name}: direction {direction}")
            if direction == "internal":
                continue
            self.directions.setdefault(pin_name, direction)
            if pin.attribute("function"):
                self.functions[pin_name] = pin.attribute("function")
            if pin.attribute("clock_gate_enable_pin") == "true":
                self.enable_pin = pin_name
            if pin.attribute("clock_gate_test_pin") == "true":
                self.test_pin = pin_name
            if pin.attribute("clock_gate_clock_pin") == "true":
                self.clock_pin = pin_name
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]

        if group.attribute("clock_gating_integrated_cell"):
            if not (self.enable_pin and self.test_pin and self.clock_pin and len(outputs) == 1):
                raise CheckError(f"clock gate {name} lacks an enable, test, clock or output pin")
            self.kind = "clock_gate"
            return
        flops = group.children("ff") + group.children("ff_bank")
        if flops:
            self.kind = "flop"
            flop = flops[0]
            clock = parse_function(flop.attribute("clocked_on"))
            if clock[0] == "pin":
                self.clock_pin, self.edge = clock[1], 1
            elif clock[0] == "not" and clock[1][0] == "pin":
                self.clock_pin, self.edge = clock[1][1], -1
            else:
                raise CheckError(f"{name}: clocked_on {flop.attribute('clocked_on')}")
            for key in ("clear", "preset"):
                if flop.attribute(key):
                    self.asynchronous.append(parse_function(flop.attribute(key)))
            return
        if group.children("latch") or group.children("latch_bank") or group.children("statetable"):
            self.kind = "latch"
            return
        if group.children("memory") or any(pin not in self.functions for pin in outputs):
            self.kind = "macro"
            return
        self.trees = {pin: parse_function(function) for pin, function in self.functions.items()}
        self.inputs = {pin: sorted(function_pins(tree)) for pin, tree in self.trees.items()}
        self.senses = {pin: unateness(tree, self.inputs[pin]) for pin, tree in self.trees.items()}


def read_cells(libraries, wanted):
    cells = {}
    for library in libraries:
        text = open_text(library)
        for name, body in cell_bodies(text, wanted - set(cells)):
            tokens = LibertyTokens(body, f"{Path(library).name} cell {name}")
            cells[name] = Cell(name, parse_group(tokens, Group("cell", [name])))
    return cells


# NETLIST
VERILOG_TOKEN = re.compile(r"(\s+|//[^\n]*|/\*.*?\*/)|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
                           r"|([()\[\]{},;.:=#])", re.S)


class Netlist:
    """One flat module: ports, wires and instances, every connection taken down to single bits."""

    def __init__(self, text):
        self.ranges = {}
        self.inputs = set()
        self.instances = []
        self.assigns = []
        self.module = None
        self.tokens = []
        self.lines = []
        line = 1
        position = 0
        for match in VERILOG_TOKEN.finditer(text):
            if match.start() != position:
                break
            position = match.end()
            if match.group(1) is None:
                self.tokens.append(match.group(0))
                self.lines.append(line)
            line += match.group(0).count("\n")
        if position != len(text):
            raise CheckError(f"unparsed netlist text at line {line}: {text[position:position + 40]!r}")
        self.position = 0
        self.parse()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CheckError("the netlist ends inside a statement")
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise CheckError(f"unparsed netlist line {self.lines[self.position]}: {token!r} where {expected!r} belongs")
        self.position += 1
        return token

    def line(self):
        return self.lines[min(self.position, len(self.lines) - 1)]

    def parse(self):
        while self.peek() is not None:
            keyword = self.take()
            if keyword != "module":
                raise CheckError(f"unparsed netlist line {self.lines[self.position - 1]}: {keyword!r}")
            if self.module is not None:
                raise CheckError(f"a second module at line {self.line()}: the query reads flat netlists only")
            self.module = self.take()
            if self.peek() == "(":
                self.take()
                while self.take() != ")":
                    pass
            self.take(";")
            self.parse_body()

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def parse_body(self):
        while True:
            line = self.line()
            keyword = self.take()
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire"):
                declared = self.parse_range()
                while True:
                    name = self.take()
                    self.ranges[name] = declared
                    if keyword in ("input", "inout"):
                        self.inputs.add(name)
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                if len(target) != len(source):
                    raise CheckError(f"assign of {len(source)} bits to {len(target)} at line {line}")
                self.assigns += list(zip(target, source))
            elif re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", keyword) and keyword not in ("reg", "always", "initial"):
                name = self.take()
                if name == "#":
                    raise CheckError(f"unparsed netlist line {line}: parameters on an instance of {keyword}")
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression() if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                self.instances.append((keyword, name.lstrip("\\"), pins, line))
            else:
                raise CheckError(f"unparsed netlist line {line}: {keyword!r}")

    def expression(self):
        """A net, a bit or range of one, a constant or a concatenation, as a list of bits, most significant first."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        constant = re.fullmatch(r"(\d*)'([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", token)
        if constant:
            width = int(constant.group(1) or 32)
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[constant.group(2).lower()]
            digits = constant.group(3).replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return [f"1'bx"] * width
            value = int(digits, base)
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        if not re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", token):
            raise CheckError(f"unparsed netlist line {self.line()}: {token!r} in a connection")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
        declared = self.ranges.get(token)
        if declared is None:
            return [token]
        high, low = declared
        step = -1 if high >= low else 1
        return [f"{token}[{bit}]" for bit in range(high, low + step, step)]


# TRACE
class Design:
    def __init__(self, netlist, cells, clocks):
        self.netlist = netlist
        self.cells = cells
        self.clocks = set(clocks)
        self.drivers = {}
        self.ports = set()
        self.physical = 0
        for name in netlist.inputs:
            for bit in self.bits(name):
                self.ports.add(bit)
        self.pins = {}
        for cell_name, name, pins, line in netlist.instances:
            cell = cells.get(cell_name)
            if cell is None:
                if not any(pins.values()):
                    self.physical += 1
                    continue
                raise CheckError(f"unknown cell {cell_name} ({name}, line {line})")
            bits = {}
            for pin, nets in pins.items():
                if pin not in cell.directions:
                    raise CheckError(f"{name}: {cell_name} has no pin {pin} (line {line})")
                bits[pin] = nets
                if cell.directions[pin] == "output":
                    for index, net in enumerate(nets):
                        self.drive(net, (name, pin, index))
            self.pins[name] = (cell, bits)
        for target, source in netlist.assigns:
            self.drive(target, ("assign", source))

    def bits(self, name):
        declared = self.netlist.ranges.get(name)
        if declared is None:
            return [name]
        high, low = declared
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def drive(self, net, driver):
        if net.startswith("1'b"):
            return
        if net in self.drivers or net in self.ports:
            raise CheckError(f"net {net} has more than one driver")
        self.drivers[net] = driver

    def pin_net(self, instance, pin):
        cell, bits = self.pins[instance]
        nets = bits.get(pin, [])
        if len(nets) != 1:
            return None
        return nets[0]

    def driver(self, net):
        """('const', value), ('port', name), ('cell', instance, pin) or ('undriven', net)."""
        seen = set()
        while True:
            if net in ("1'b0", "1'b1"):
                return ("const", net == "1'b1")
            if net == "1'bx":
                return ("undriven", net)
            if net in self.ports:
                return ("port", net)
            driver = self.drivers.get(net)
            if driver is None or net in seen:
                return ("undriven", net)
            seen.add(net)
            if driver[0] == "assign":
                net = driver[1]
                continue
            return ("cell",) + driver[:2]

    def constant(self, net, depth=0):
        """The value a net is tied to through combinational cells, or None if it can change."""
        found = self.driver(net)
        if found[0] == "const":
            return found[1]
        if found[0] != "cell" or depth > 16:
            return None
        instance, pin = found[1], found[2]
        cell, _ = self.pins[instance]
        if cell.kind != "combinational":
            return None
        values = {}
        for name in cell.inputs[pin]:
            source = self.pin_net(instance, name)
            value = None if source is None else self.constant(source, depth + 1)
            if value is None:
                return None
            values[name] = value
        return evaluate(cell.trees[pin], values)

    def clock_roots(self, net):
        """Clock ports that reach net, each with +1 or -1 for its polarity, and what stopped the trace."""
        roots = set()
        stops = []
        work = [(net, 1)]
        seen = set()
        while work:
            net, sense = work.pop()
            if (net, sense) in seen:
                continue
            seen.add((net, sense))
            found = self.driver(net)
            if found[0] == "const":
                continue
            if found[0] == "port":
                if found[1] in self.clocks:
                    roots.add((found[1], sense))
                continue
            if found[0] == "undriven":
                stops.append(f"undriven net {found[1]}")
                continue
            instance, pin = found[1], found[2]
            cell, _ = self.pins[instance]
            if cell.kind == "clock_gate":
                work.append((self.pin_net(instance, cell.clock_pin), sense))
            elif cell.kind == "combinational":
                for name, pin_sense in cell.senses[pin].items():
                    source = self.pin_net(instance, name)
                    if pin_sense is None or source is None:
                        continue
                    if pin_sense == 0:
                        if self.clock_roots(source)[0]:
                            stops.append(f"binate cell {instance}")
                        continue
                    work.append((source, sense * pin_sense))
            else:
                stops.append(f"clock from the {cell.kind} {instance}")
        return roots, stops

    def startpoints(self, net):
        """Every startpoint of the combinational cone that drives net."""
        found = []
        work = [net]
        seen = set()
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver(net)
            if driver[0] != "cell":
                found.append(driver)
                continue
            instance, pin = driver[1], driver[2]
            cell, _ = self.pins[instance]
            if cell.kind != "combinational":
                found.append(driver)
                continue
            if not cell.inputs[pin]:
                found.append(("const", evaluate(cell.trees[pin], {})))
            for name in cell.inputs[pin]:
                source = self.pin_net(instance, name)
                if source is None:
                    found.append(("undriven", f"{instance}/{name}"))
                else:
                    work.append(source)
        return found

    def judge(self, startpoint, gate_roots):
        """None for a startpoint that changes only at edges of the gate's own clock, else the reason."""
        kind = startpoint[0]
        if kind == "const":
            return None
        if kind == "port":
            return f"port {startpoint[1]}"
        if kind == "undriven":
            return f"unresolved startpoint {startpoint[1]}"
        instance = startpoint[1]
        cell, _ = self.pins[instance]
        if cell.kind != "flop":
            return f"{cell.kind} {instance}"
        for tree in cell.asynchronous:
            values = {}
            for name in function_pins(tree):
                net = self.pin_net(instance, name)
                values[name] = None if net is None else self.constant(net)
            if any(value is None for value in values.values()):
                live = ", ".join(name for name, value in values.items() if value is None)
                return f"flop {instance} with a live asynchronous set or reset ({live})"
            if evaluate(tree, values):
                return f"flop {instance} held in its asynchronous set or reset"
        clock = self.pin_net(instance, cell.clock_pin)
        if clock is None:
            return f"flop {instance} with no clock"
        roots, stops = self.clock_roots(clock)
        roots = {(port, sense * cell.edge) for port, sense in roots}
        if stops:
            return f"flop {instance} clock not traced ({stops[0]})"
        if roots != gate_roots:
            return f"flop {instance} on {clock_name(roots)}, gate on {clock_name(gate_roots)}"
        return None


def clock_name(roots):
    if not roots:
        return "no clock port"
    return " ".join(f"{'' if sense > 0 else '!'}{port}" for port, sense in sorted(roots))


def describe(startpoint):
    kind = startpoint[0]
    if kind == "const":
        return f"constant {int(startpoint[1])}"
    if kind in ("port", "undriven"):
        return f"{kind} {startpoint[1]}"
    return f"{startpoint[1]}/{startpoint[2]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of every cell in the netlist")
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "hclk", "clk_scan"], help="clock ports")
    parser.add_argument("--test-enable", default="scan_en", help="port expected on the test enable pins")
    parser.add_argument("--gates", type=int, help="number of clock gates the netlist must hold")
    parser.add_argument("--verbose", action="store_true", help="list every startpoint")
    args = parser.parse_args()
    started = time.time()

    try:
        for path in [args.netlist] + args.lib:
            if not Path(path).is_file():
                raise CheckError(f"missing file {path}")
        netlist = Netlist(Path(args.netlist).read_text())
        wanted = {cell for cell, _, _, _ in netlist.instances}
        cells = read_cells(args.lib, wanted)
        design = Design(netlist, cells, args.clocks)
        gates = sorted((name for name, (cell, _) in design.pins.items() if cell.kind == "clock_gate"))
        named = {cell.name for cell, _ in design.pins.values() if cell.kind == "clock_gate"}
        if not gates:
            raise CheckError("no clock gate cell in the netlist")
        stray = sorted(name for name in named if not CLOCK_GATE_CELL.match(name))
        stray += sorted({cell.name for cell, _ in design.pins.values()
                         if CLOCK_GATE_CELL.match(cell.name) and cell.kind != "clock_gate"})
        if stray:
            raise CheckError(f"cells that are not both ICG by name and clock gates by Liberty: {' '.join(stray)}")
        if args.gates is not None and len(gates) != args.gates:
            raise CheckError(f"{len(gates)} clock gates in the netlist, {args.gates} expected")
    except (CheckError, OSError, ValueError, RecursionError) as error:
        print(f"ERROR {error}")
        print("BROKEN: the gate enable query could not run")
        return BROKEN

    print(f"{args.netlist}: module {netlist.module}, {len(design.pins)} cells, {design.physical} physical-only, "
          f"{len(gates)} clock gates")
    misses = 0
    total = 0
    test_sources = {}
    for gate in gates:
        cell, _ = design.pins[gate]
        clock = design.pin_net(gate, cell.clock_pin)
        enable = design.pin_net(gate, cell.enable_pin)
        test = design.pin_net(gate, cell.test_pin)
        reasons = []
        gate_roots, stops = design.clock_roots(clock) if clock else (set(), ["no clock net"])
        if stops or not gate_roots:
            reasons.append(f"gate clock not traced ({stops[0] if stops else 'no clock port'})")
        points = design.startpoints(enable) if enable else [("undriven", f"{gate}/{cell.enable_pin}")]
        for point in points:
            reason = design.judge(point, gate_roots)
            if reason:
                reasons.append(reason)
            if args.verbose:
                print(f"  {gate} {cell.enable_pin} <- {describe(point)}{': ' + reason if reason else ''}")
        total += len(points)
        tests = sorted(describe(point) for point in design.startpoints(test)) if test else ["unconnected"]
        test_sources[" ".join(tests)] = test_sources.get(" ".join(tests), 0) + 1
        result = "MISS" if reasons else "PASS"
        misses += bool(reasons)
        print(f"{result} {gate}: clock {clock_name(gate_roots)}, {len(points)} startpoints"
              + (f", {reasons[0]}" if reasons else "")
              + (f" and {len(reasons) - 1} more" if len(reasons) > 1 else ""))
    for sources, count in sorted(test_sources.items()):
        expected = sources == f"port {args.test_enable}"
        print(f"test enable of {count} gates: {sources}{'' if expected else ' (not ' + args.test_enable + ')'}")
    print(f"FIGURE gate_enable_gates {len(gates)}")
    print(f"FIGURE gate_enable_startpoints {total}")
    print(f"FIGURE gate_enable_misses {misses}")
    wall = time.time() - started
    if misses:
        print(f"FAIL: {misses} of {len(gates)} gate enables reach a startpoint off their own clock, wall {wall:.0f} s")
        return MISS
    print(f"PASS: {len(gates)} gate enables, {total} startpoints, each a flop on the gate's own clock, wall {wall:.0f} s")
    return PASS


if __name__ == "__main__":
    sys.exit(main())
