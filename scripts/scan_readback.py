#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import re
import sys
from pathlib import Path

PASS, FAULT, BROKEN = 0, 1, 2

INSTANCE = re.compile(r"^[ \t]+([A-Za-z_][A-Za-z0-9_]*)[ \t]+(\\\S+[ \t]|[A-Za-z_][A-Za-z0-9_$\[\]]*)[ \t]*\((.*?)\);",
                      re.M | re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\(([^()]*)\)")
PORT = re.compile(r"^[ \t]*(input|output|inout)[ \t]+(?:\[(\d+):(\d+)\][ \t]+)?([A-Za-z_][A-Za-z0-9_$]*)[ \t]*;", re.M)
MODULE = re.compile(r"^module[ \t]+([A-Za-z_][A-Za-z0-9_$]*)", re.M)

# The kit's sequential cells are the flip-flops DFF*, the scan flip-flops SDF* and the latches DHL* and
# DLL*. Its clock gates (ICG*) hold a latch as well but are not listed.
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
LINK_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TIE_CELL = re.compile(r"^TIE")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
CONSTANT = re.compile(r"^\d*'[bB][01]$")
# Output pins of the kit's cells that can drive a clock pin
DRIVING_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
SHOWN = 10


class Unreadable(Exception):
    pass


# DESCRIPTION
class Lines:
    def __init__(self, path):
        try:
            text = Path(path).read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise Unreadable(f"cannot read the description {path}: {error}")
        self.path = path
        self.lines = [(number, line) for number, line in enumerate(text.splitlines(), 1) if not line.startswith("#")]
        self.position = 0

    def peek(self):
        return self.lines[self.position][1] if self.position < len(self.lines) else None

    def take(self, pattern, what):
        if self.position >= len(self.lines):
            raise Unreadable(f"{self.path} ends where {what} was due")
        number, line = self.lines[self.position]
        match = re.fullmatch(pattern, line)
        if not match:
            raise Unreadable(f"{self.path}:{number}: unparsed line, {what} was due: {line}")
        self.position += 1
        return match

    def listing(self, name, entry, what):
        count = int(self.take(rf"{name} (\d+)", f"the {name} line").group(1))
        entries = []
        while self.peek() != "end":
            entries.append(self.take(entry, what).groups())
        self.take("end", "end")
        if len(entries) != count:
            raise Unreadable(f"{self.path}: {name} {count} is followed by {len(entries)} entries")
        return entries


def read_description(path):
    lines = Lines(path)
    description = {
        "design": lines.take(r"design (\S+)", "the design line").group(1),
        "layout": lines.take(r"layout (\S+) sha256 ([0-9a-f]{12})", "the layout line").groups(),
        "shift": lines.take(r"shift clock (\S+) edge (rise|fall) enable (\S+) ([01]) mode (\S+) ([01])",
                            "the shift line").groups(),
    }
    count = int(lines.take(r"chains (\d+)", "the chains line").group(1))
    chains = []
    while (lines.peek() or "").startswith("chain "):
        fields = lines.take(r"chain (\d+) scan_in (\S+) scan_out (\S+) clock (\S+) edge (rise|fall) length (\d+) "
                            r"parity ([01]) domain (\S+) gate (\S+)", "a chain line").groups()
        index, scan_in, scan_out, clock, edge, length, parity, domain, gate = fields
        if int(index) != len(chains):
            raise Unreadable(f"{path}: chain {index} where chain {len(chains)} was due")
        elements = []
        while lines.peek() != "end":
            flop, flop_kind, link, link_kind, name, master, parity_in, parity_out = lines.take(
                r"(?:(\d+) (flop)|(-) (buffer|inverter|lockup)) (\S+) (\S+) ([01]) ([01])", "an element line").groups()
            elements.append((flop or link, flop_kind or link_kind, name, master, int(parity_in), int(parity_out)))
        lines.take("end", "end")
        flops = sum(1 for element in elements if element[1] == "flop")
        if flops != int(length):
            raise Unreadable(f"{path}: chain {index} has length {length} and {flops} flop lines")
        chains.append({"scan_in": scan_in, "scan_out": scan_out, "clock": clock, "edge": edge,
                       "length": int(length), "parity": int(parity), "domain": domain, "gate": gate,
                       "elements": elements})
    if len(chains) != count:
        raise Unreadable(f"{path}: chains {count} is followed by {len(chains)} chains")
    description["chains"] = chains
    description["outside"] = lines.listing("outside", r"(\S+) (\S+) (spare|clock_tied|not_scan_flop|unscanned)",
                                           "an outside entry")
    description["macros"] = lines.listing("macros", r"(\S+) (\S+)", "a macro entry")
    if lines.peek() is not None:
        number, line = lines.lines[lines.position]
        raise Unreadable(f"{path}:{number}: unparsed line after the macros: {line}")
    return description


# NETLIST
class Netlist:
    def __init__(self, path):
        try:
            text = Path(path).read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise Unreadable(f"cannot read the netlist {path}: {error}")
        module = MODULE.search(text)
        if not module:
            raise Unreadable(f"{path} holds no module")
        self.design = module.group(1)
        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        for cell, name, body in INSTANCE.findall(text):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = name.strip().lstrip("\\")
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if not net:
                    continue
                self.loads.setdefault(net, []).append((name, pin))
                if pin in DRIVING_PINS:
                    self.drivers[net] = (name, pin)
        if not self.cells:
            raise Unreadable(f"{path} holds no cell instances")

    def master(self, name):
        return self.cells[name][0]

    def scan_ends(self, net):
        """Scan inputs and chain output ports that a net reaches through link cells, each with the cells on the way."""
        ends, pending, seen = [], [(net, [])], set()
        while pending:
            net, cells = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net) and self.ports.get(net) == "output":
                ends.append(("port", net, cells))
            for name, pin in self.loads.get(net, []):
                master, pins = self.cells[name]
                if pin == "SI" and SCAN_FLOP.match(master):
                    ends.append(("flop", name, cells))
                elif pin == "A" and LINK_CELL.match(master) and pins.get("Y"):
                    pending.append((pins["Y"], cells + [name]))
        return ends

    def trace(self, index):
        """Follows chain index from its scan_in port. Returns the elements, the parity and a fault or None."""
        net, previous, parity, flops, elements = f"scan_in[{index}]", f"scan_in[{index}]", 0, set(), []
        while True:
            ends = self.scan_ends(net)
            if not ends:
                return elements, parity, f"the netlist chain breaks after {previous}"
            if len(ends) > 1:
                return elements, parity, (f"the netlist chain forks after {previous} into "
                                          + ", ".join(end[1] for end in ends[:4]))
            kind, name, cells = ends[0]
            for cell in cells:
                master = self.master(cell)
                parity ^= bool(INVERTING.match(master))
                elements.append(["-", "inverter" if INVERTING.match(master) else "buffer", cell, master, parity])
            if kind == "port":
                if name != f"scan_out[{index}]":
                    return elements, parity, f"the netlist chain ends on {name}"
                return elements, parity, None
            if name in flops:
                return elements, parity, f"the netlist chain loops back to {name}"
            flops.add(name)
            elements.append([str(len(flops)), "flop", name, self.master(name), parity])
            parity ^= 1
            net = self.cells[name][1].get("QN", "")
            previous = name

    def gate(self, name, lane_gate=None):
        """The first clock gate met on the way back from a flop's clock pin through link cells, or none. A
        gate whose name matches lane_gate further back takes its place, so a local gate stays in its lane."""
        gate = "none"
        net = self.cells[name][1].get("CLK", "")
        for _ in range(1000):
            driver = self.drivers.get(net)
            if not driver:
                return gate
            master, pins = self.cells[driver[0]]
            if CLOCK_GATE.match(master):
                if gate == "none" or (lane_gate and lane_gate.search(driver[0])):
                    gate = driver[0]
                net = pins.get("CLK", "")
            elif LINK_CELL.match(master):
                net = pins.get("A", "")
            else:
                return gate
        return gate

    def clock_tied(self, name):
        """A clock pin left open, on a constant, or behind link cells on a tie cell or on nothing."""
        net = self.cells[name][1].get("CLK", "")
        for _ in range(1000):
            if not net or CONSTANT.match(net):
                return True
            if self.ports.get(net) == "input":
                return False
            driver = self.drivers.get(net)
            if not driver:
                return True
            master, pins = self.cells[driver[0]]
            if TIE_CELL.match(master):
                return True
            if not LINK_CELL.match(master):
                return False
            net = pins.get("A", "")
        return False


# COMPARISON
def first_difference(described, traced):
    fields = ("position", "kind", "instance", "master", "parity_in", "parity_out")
    for number, (given, found) in enumerate(zip(described, traced), 1):
        for field, value, expected in zip(fields, given, found):
            if value != expected:
                where = f"flop {given[0]}" if given[1] == "flop" else f"{given[1]} {given[2]}"
                return f"element {number} ({where}) {field} {value}, netlist {expected}"
    if len(described) != len(traced):
        return f"{len(described)} elements, netlist {len(traced)}"
    return None


def compare_chain(index, chain, netlist):
    traced, parity, fault = netlist.trace(index)
    for element in traced:
        element.append(element[4] ^ parity)
    traced = [tuple(element) for element in traced]
    flops = [element[2] for element in traced if element[1] == "flop"]
    if fault:
        return fault, traced, flops
    if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
        return f"ports {chain['scan_in']} and {chain['scan_out']}, netlist scan_in[{index}] and scan_out[{index}]", \
            traced, flops
    if chain["length"] != len(flops):
        return f"length {chain['length']}, netlist {len(flops)}", traced, flops
    if chain["parity"] != parity:
        return f"parity {chain['parity']}, netlist {parity}", traced, flops
    difference = first_difference(chain["elements"], traced)
    if difference:
        return difference, traced, flops
    gates = sorted({netlist.gate(flop, netlist.lane_gate) for flop in flops})
    if gates != [chain["gate"]]:
        return f"gate {chain['gate']}, netlist {', '.join(gates)}", traced, flops
    return None, traced, flops


def compare_sets(kind, described, found):
    """One fault line for each entry missing, extra or different, at most SHOWN of them printed."""
    faults = []
    for name in sorted(set(found) - set(described)):
        faults.append(f"FAIL {kind}: {name} {' '.join(found[name])} is missing")
    for name in sorted(set(described) - set(found)):
        faults.append(f"FAIL {kind}: {name} {' '.join(described[name])} is not in the netlist {kind} set")
    for name in sorted(set(described) & set(found)):
        if described[name] != found[name]:
            faults.append(f"FAIL {kind}: {name} {' '.join(described[name])}, netlist {' '.join(found[name])}")
    for line in faults[:SHOWN]:
        print(line)
    if len(faults) > SHOWN:
        print(f"FAIL {kind}: {len(faults) - SHOWN} more differences")
    return len(faults)


def check(args):
    description = read_description(args.scan)
    netlist = Netlist(args.netlist)
    netlist.lane_gate = re.compile(args.lane_pattern) if args.lane_pattern else None
    faults = 0

    # HEADER
    header = []
    if description["design"] != netlist.design:
        header.append(f"design {description['design']}, netlist {netlist.design}")
    if args.def_file:
        try:
            digest = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()[:12]
        except OSError as error:
            raise Unreadable(f"cannot read the layout {args.def_file}: {error}")
        layout_name, layout_hash = description["layout"]
        if (layout_name, layout_hash) != (Path(args.def_file).name, digest):
            header.append(f"layout {layout_name} sha256 {layout_hash}, given {Path(args.def_file).name} sha256 {digest}")
    clock, _, enable, _, mode, _ = description["shift"]
    for port in (clock, enable, mode):
        if netlist.ports.get(port) != "input":
            header.append(f"shift port {port} is no input of the netlist")
    chain_count = sum(1 for port in netlist.ports if re.fullmatch(r"scan_in\[\d+\]", port))
    if len(description["chains"]) != chain_count:
        header.append(f"chains {len(description['chains'])}, netlist {chain_count} scan_in ports")
    for line in header:
        print(f"FAIL header: {line}")
    faults += len(header)

    # CHAINS
    chained, link_cells, inversions = set(), 0, 0
    for index, chain in enumerate(description["chains"][:chain_count]):
        difference, traced, flops = compare_chain(index, chain, netlist)
        chained.update(flops)
        link_cells += sum(1 for element in traced if element[1] != "flop")
        inversions += sum(1 for element in traced if element[1] in ("flop", "inverter"))
        if difference:
            faults += 1
            print(f"FAIL chain {index}: {difference}")
        else:
            print(f"PASS chain {index} length {len(flops)} parity {chain['parity']} gate {chain['gate']}")

    # OUTSIDE AND MACROS
    found_outside = {}
    for name, (master, pins) in netlist.cells.items():
        if not SEQUENTIAL.match(master) or name in chained:
            continue
        if args.spares and fnmatch.fnmatchcase(name, args.spares):
            reason = "spare"
        elif netlist.clock_tied(name):
            reason = "clock_tied"
        elif not SCAN_FLOP.match(master):
            reason = "not_scan_flop"
        else:
            reason = "unscanned"
        found_outside[name] = (master, reason)
    described_outside = {name: (master, reason) for name, master, reason in description["outside"]}
    if len(described_outside) != len(description["outside"]):
        print("FAIL outside: an instance is listed twice")
        faults += 1
    faults += compare_sets("outside", described_outside, found_outside)
    found_macros = {name: (master,) for name, (master, _) in netlist.cells.items() if MACRO.match(master)}
    described_macros = {name: (master,) for name, master in description["macros"]}
    if len(described_macros) != len(description["macros"]):
        print("FAIL macros: an instance is listed twice")
        faults += 1
    faults += compare_sets("macros", described_macros, found_macros)

    reasons = {}
    for _, reason in found_outside.values():
        reasons[reason] = reasons.get(reason, 0) + 1
    print(f"outside the chains: {len(found_outside)} ("
          + ", ".join(f"{reason} {count}" for reason, count in sorted(reasons.items())) + f"), macros {len(found_macros)}")
    print(f"FIGURE scan_chains {chain_count}")
    print(f"FIGURE scan_elements {len(chained)}")
    print(f"FIGURE scan_link_cells {link_cells}")
    print(f"FIGURE scan_parity_changes {inversions}")
    print(f"FIGURE scan_readback_faults {faults}")
    return FAULT if faults else PASS


def main():
    parser = argparse.ArgumentParser(description="Compares a scan description with the chains of a netlist.")
    parser.add_argument("--scan", required=True, help="scan description")
    parser.add_argument("--netlist", required=True, help="hand-off netlist")
    parser.add_argument("--def", dest="def_file", help="layout whose name and sha256 the description must give")
    parser.add_argument("--spares", help="name pattern of spare cells")
    parser.add_argument("--lane-pattern", help="instance name pattern of a lane, whose gate stands for its local gates")
    args = parser.parse_args()
    try:
        status = check(args)
    except Unreadable as error:
        print(f"ERROR {error}")
        print("FIGURE scan_readback_faults unknown")
        status = BROKEN
    except Exception as error:
        print(f"ERROR the read-back stopped: {type(error).__name__}: {error}")
        print("FIGURE scan_readback_faults unknown")
        status = BROKEN
    print(f"SCAN READBACK {'PASS' if status == PASS else 'FAIL'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
