#!/usr/bin/env python3
"""Shifts a pseudo-random pattern through every scan chain of the placed netlist."""

import argparse
import fnmatch
import gzip
import random
import re
import subprocess
import sys
import time
from pathlib import Path

PASS, MISS, BROKEN = 0, 1, 2
TAIL_CYCLES = 128
BUILD_TIMEOUT_S = 1200
RUN_TIMEOUT_S = 600
INSTANCE = re.compile(r"^[ \t]+([A-Za-z_][A-Za-z0-9_]*)[ \t]+(\\\S+[ \t]|[A-Za-z_][A-Za-z0-9_$\[\]]*)[ \t]*\((.*?)\);",
                      re.M | re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\(([^()]*)\)")
SCAN_FLOP = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
ELEMENT_KINDS = ("flop", "buffer", "inverter", "lockup")
OUTSIDE_REASONS = ("spare", "clock_tied", "not_scan_flop", "unscanned")
CHAIN_KEYS = ("scan_in", "scan_out", "clock", "edge", "length", "parity", "domain", "gate")


class CheckError(Exception):
    pass


# LIBERTY
def open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt").read()
    return path.read_text()


def group_body(text, start):
    """Returns the text between the brace that opens at or after start and its partner."""
    opening = text.index("{", start)
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, opening):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[opening + 1:match.start()]
    raise CheckError("unbalanced braces in a Liberty cell")


def top_groups(body, kind):
    """Yields (argument, body) for each group of one kind inside body."""
    pattern = re.compile(r"(?<![A-Za-z_])" + kind + r"\s*\(([^)]*)\)\s*\{")
    position = 0
    while True:
        match = pattern.search(body, position)
        if not match:
            return
        inner = group_body(body, match.end() - 1)
        yield match.group(1).strip().strip('"'), inner
        position = match.end() + len(inner)


def attribute(body, name):
    match = re.search(r"(?<![A-Za-z_])" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def verilog_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if expression.strip() in ("0", "1"):
        return "1'b" + expression.strip()
    return expression


def flop_model(ff_body, ff_names):
    state, state_inverse = ff_names
    clock = verilog_expression(attribute(ff_body, "clocked_on"))
    next_state = verilog_expression(attribute(ff_body, "next_state"))
    clear = attribute(ff_body, "clear")
    preset = attribute(ff_body, "preset")
    lines = [f"  reg {state};"]
    events = [f"posedge {clock}"]
    if clear:
        lines.append(f"  wire clear_active = {verilog_expression(clear)};")
        events.append("posedge clear_active")
    if preset:
        lines.append(f"  wire preset_active = {verilog_expression(preset)};")
        events.append("posedge preset_active")
    lines.append(f"  always @({' or '.join(events)})")
    if clear and preset:
        both = attribute(ff_body, "clear_preset_var1") or "L"
        value = {"L": "1'b0", "H": "1'b1"}.get(both, "1'bx")
        lines.append(f"    if (clear_active && preset_active) {state} <= {value};")
        lines.append(f"    else if (clear_active) {state} <= 1'b0;")
        lines.append(f"    else if (preset_active) {state} <= 1'b1;")
        lines.append(f"    else {state} <= {next_state};")
    elif clear:
        lines.append(f"    if (clear_active) {state} <= 1'b0; else {state} <= {next_state};")
    elif preset:
        lines.append(f"    if (preset_active) {state} <= 1'b1; else {state} <= {next_state};")
    else:
        lines.append(f"    {state} <= {next_state};")
    lines.append(f"  wire {state_inverse} = ~{state};")
    return lines


def cell_model(name, body):
    pins = {}
    for pin, pin_body in top_groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction in ("input", "output"):
            pins[pin] = (direction, attribute(pin_body, "function"))
    ports = ", ".join(f"{direction} {pin}" for pin, (direction, _) in pins.items())
    lines = [f"module {name} ({ports});"]

    # Clock gate: the latch is transparent while the clock is low.
    if attribute(body, "clock_gating_integrated_cell"):
        enables = [pin for pin, (direction, _) in pins.items() if direction == "input" and pin != "CLK"]
        output = next(pin for pin, (direction, _) in pins.items() if direction == "output")
        lines += ["  reg enable_latched;",
                  f"  always @(*) if (!CLK) enable_latched = {' | '.join(enables)};",
                  f"  assign {output} = CLK & enable_latched;", "endmodule", ""]
        return lines

    flops = list(top_groups(body, "ff"))
    if flops:
        names, ff_body = flops[0]
        lines += flop_model(ff_body, [part.strip() for part in names.split(",")])
    elif list(top_groups(body, "latch")) or "statetable" in body:
        raise CheckError(f"no model for the latch cell {name}")
    for pin, (direction, function) in pins.items():
        if direction == "output":
            if function is None:
                raise CheckError(f"{name}/{pin} has no function")
            lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines += ["endmodule", ""]
    return lines


def write_cell_models(cells, libraries, path, empty_cells=()):
    """Writes a model of every named cell from its Liberty functions."""
    wanted = set(cells)
    found = {}
    for library in libraries:
        text = open_text(library)
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text, re.M):
            name = match.group(1)
            if name in wanted and name not in found:
                found[name] = cell_model(name, group_body(text, match.end()))
    lines = []
    for name in sorted(wanted):
        if name in found:
            lines += found[name]
        elif name in empty_cells:
            lines += [f"module {name} ();", "endmodule", ""]
        else:
            raise CheckError(f"cell {name} is in no Liberty file given")
    Path(path).write_text("\n".join(lines))
    return len(found)


# NETLIST
def instances(text):
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        yield match, cell, name.strip(), dict(CONNECTION.findall(body))


def netlist_cells(text):
    cells = {}
    for _, cell, _, pins in instances(text):
        cells.setdefault(cell, False)
        cells[cell] |= bool(pins)
    return {cell for cell in cells}, {cell for cell, connected in cells.items() if not connected}


def break_netlist(text, fault, cut_after=None):
    """Cuts one scan link or swaps the scan inputs of two flops in different lanes."""
    links = [(match, name, pins) for match, cell, name, pins in instances(text)
             if SCAN_FLOP.match(cell) and "SI" in pins and "scan_in" not in pins["SI"]]
    if len(links) < 2:
        raise CheckError("the netlist has too few scan links to break")
    if cut_after:
        outputs = [pins["QN"].strip() for _, cell, name, pins in instances(text)
                   if name.strip().lstrip("\\") == cut_after and "QN" in pins]
        if len(outputs) != 1:
            raise CheckError(f"no scan flop {cut_after} to cut after")
        cut = [link for link in links if link[2]["SI"].strip() == outputs[0]]
        if len(cut) != 1:
            raise CheckError(f"{len(cut)} scan inputs on the output of {cut_after}")
        match, name, pins = cut[0]
        edits = [(match, name, pins["SI"].strip(), "1'b0")]
    elif fault == "cut":
        match, name, pins = links[len(links) // 2]
        edits = [(match, name, pins["SI"].strip(), "1'b0")]
    else:
        first = next(link for link in links if "gen_lane[0]" in link[1])
        second = next(link for link in links if "gen_lane[1]" in link[1])
        edits = [(first[0], first[1], first[2]["SI"].strip(), second[2]["SI"].strip()),
                 (second[0], second[1], second[2]["SI"].strip(), first[2]["SI"].strip())]
    pieces, position = [], 0
    for match, name, old, new in sorted(edits, key=lambda edit: edit[0].start()):
        body = match.group(0)
        pieces += [text[position:match.start()], body.replace(f".SI({old})", f".SI({new})", 1)]
        position = match.end()
        print(f"fault: {name} SI {old} -> {new}")
    pieces.append(text[position:])
    return "".join(pieces)


def read_spare_list(path):
    """Names of the free spare cells in a spare cell report (name, master, free or used, function)."""
    free = set()
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) < 3 or fields[2] not in ("free", "used"):
            raise CheckError(f"unparsed spare list line: {line}")
        if fields[2] == "free":
            free.add(fields[0])
    if not free:
        raise CheckError(f"spare list {path} names no free cell")
    return free


# MACROS
def macro_arrays(text, models):
    """Lists (instance, width, depth) for each macro instance, from the memory array of its model."""
    shapes = {}
    for model in models:
        body = Path(model).read_text()
        array = re.search(r"^\s*reg\s*\[(\d+):0\]\s*mem\s*\[0:(\d+)\]\s*;", body, re.M)
        if not array:
            raise CheckError(f"no memory array 'mem' in the macro model {model}")
        shapes[Path(model).stem] = (int(array.group(1)) + 1, int(array.group(2)) + 1)
    found = [(name.strip().lstrip("\\"), *shapes[cell]) for _, cell, name, _ in instances(text) if cell in shapes]
    if not found:
        raise CheckError("no macro instance in the netlist for the hold check")
    return sorted(found)


# CHAIN TABLE
def read_chain_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if not fields:
            continue
        try:
            chains[int(fields[0])] = {"length": int(fields[5]), "first": fields[6], "last": fields[8]}
        except (IndexError, ValueError):
            raise CheckError(f"unparsed chain report line: {line}")
    if not chains or sorted(chains) != list(range(len(chains))):
        raise CheckError(f"chain report {path} does not number its chains from 0")
    return [chains[index] for index in range(len(chains))]


def trace_chains(text, count):
    """Follows each chain from scan_in through SI pins, buffers and inverters to a scan_out port."""
    loads = {}
    for _, cell, name, pins in instances(text):
        for pin, net in pins.items():
            loads.setdefault(net.strip(), []).append((cell, name.lstrip("\\"), pin, pins))
    ports = {}
    for port, net in re.findall(r"^\s*assign\s+(scan_out\[\d+\])\s*=\s*(\S+?)\s*;", text, re.M):
        ports[net] = port
    traces = []
    for index in range(count):
        flops, inverters, net, end = [], 0, f"scan_in[{index}]", None
        while end is None:
            frontier, links = [(net, 0)], []
            while frontier:
                current, inverted = frontier.pop()
                if current.startswith("scan_out[") or current in ports:
                    links.append(("port", ports.get(current, current), inverted))
                for cell, name, pin, pins in loads.get(current, []):
                    if SCAN_FLOP.match(cell) and pin == "SI":
                        links.append(("flop", name, inverted, pins["QN"].strip()))
                    elif PASS_THROUGH.match(cell) and pin == "A" and "Y" in pins:
                        frontier.append((pins["Y"].strip(), inverted + cell.startswith(("INV", "CKINV"))))
            if len(links) != 1:
                end = "break" if not links else "fork"
            elif links[0][0] == "port":
                end = links[0][1]
                inverters += links[0][2]
            else:
                flops.append(links[0][1])
                inverters += links[0][2]
                net = links[0][3]
                if len(flops) > 100000:
                    end = "loop"
        traces.append({"flops": flops, "inverters": inverters, "end": end})
    return traces


# SCAN DESCRIPTION
def read_description(path):
    """Reads a scan description. Any line outside its format makes the file unreadable."""
    lines = [(number, line.split(" ")) for number, line in enumerate(Path(path).read_text().splitlines(), 1)
             if line.strip() and not line.startswith("#")]
    position = 0

    def take(keyword=None, size=None):
        nonlocal position
        if position == len(lines):
            raise CheckError(f"description {path} ends early")
        number, fields = lines[position]
        position += 1
        if keyword and fields[0] != keyword or size and len(fields) != size:
            raise CheckError(f"description line {number} unparsed: {' '.join(fields)}")
        return number, fields

    def count(keyword):
        number, fields = take(keyword, 2)
        if not fields[1].isdigit():
            raise CheckError(f"description line {number} unparsed: {' '.join(fields)}")
        return int(fields[1])

    description = {"design": take("design", 2)[1][1], "layout": " ".join(take("layout", 4)[1][1:]),
                   "shift": " ".join(take("shift", 11)[1][1:]), "chains": []}
    for index in range(count("chains")):
        number, fields = take("chain", 18)
        settings = dict(zip(fields[2::2], fields[3::2]))
        if fields[1] != str(index) or tuple(fields[2::2]) != CHAIN_KEYS or not settings["length"].isdigit() \
                or settings["parity"] not in ("0", "1") or settings["edge"] not in ("rise", "fall"):
            raise CheckError(f"description line {number} unparsed: {' '.join(fields)}")
        chain = dict(settings, length=int(settings["length"]), parity=int(settings["parity"]), elements=[])
        while True:
            number, fields = take()
            if fields == ["end"]:
                break
            flops = sum(element["kind"] == "flop" for element in chain["elements"])
            kind_ok = len(fields) == 6 and fields[1] in ELEMENT_KINDS
            place_ok = kind_ok and fields[0] == (str(flops + 1) if fields[1] == "flop" else "-")
            if not place_ok or fields[4] not in ("0", "1") or fields[5] not in ("0", "1"):
                raise CheckError(f"description line {number} unparsed: {' '.join(fields)}")
            chain["elements"].append({"kind": fields[1], "name": fields[2], "master": fields[3],
                                      "parity_in": int(fields[4]), "parity_out": int(fields[5])})
        chain["flops"] = [element for element in chain["elements"] if element["kind"] == "flop"]
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"description chain {index} lists {len(chain['flops'])} flops, length {chain['length']}")
        description["chains"].append(chain)
    for keyword, size in (("outside", 3), ("macros", 2)):
        for _ in range(count(keyword)):
            number, fields = take(size=size)
            if keyword == "outside" and fields[2] not in OUTSIDE_REASONS:
                raise CheckError(f"description line {number} unparsed: {' '.join(fields)}")
        take("end", 1)
    if position != len(lines):
        raise CheckError(f"description line {lines[position][0]} follows the last section")
    return description


def description_problems(chain, index, report, trace, masters):
    """Lists where one described chain differs from the stitch report, the netlist trace or its own parity."""
    problems = []
    if (chain["scan_in"], chain["scan_out"]) != (f"scan_in[{index}]", f"scan_out[{index}]"):
        problems.append(f"ports {chain['scan_in']} and {chain['scan_out']}")
    if (chain["clock"], chain["edge"]) != ("clk_scan", "rise"):
        problems.append(f"shifts on the {chain['edge']} edge of {chain['clock']}")
    if chain["length"] != report["length"]:
        problems.append(f"length {chain['length']}, report {report['length']}")
    names = [flop["name"] for flop in chain["flops"]]
    if names != trace["flops"]:
        differ = next((position for position, pair in enumerate(zip(names, trace["flops"]), 1)
                       if pair[0] != pair[1]), min(len(names), len(trace["flops"])) + 1)
        problems.append(f"flop order differs from the trace at position {differ}")
    if chain["parity"] != (len(trace["flops"]) + trace["inverters"]) % 2:
        problems.append(f"parity {chain['parity']}, traced {(len(trace['flops']) + trace['inverters']) % 2}")
    inverters = sum(element["kind"] == "inverter" for element in chain["elements"])
    if inverters != trace["inverters"]:
        problems.append(f"{inverters} link inverters, traced {trace['inverters']}")
    wrong_masters = [flop["name"] for flop in chain["flops"] if masters.get(flop["name"]) != flop["master"]]
    if wrong_masters:
        problems.append(f"{len(wrong_masters)} flop masters differ from the netlist, first {wrong_masters[0]}")
    wrong_parity = [element["name"] for element in chain["elements"]
                    if element["parity_in"] ^ element["parity_out"] != chain["parity"]]
    if wrong_parity:
        problems.append(f"{len(wrong_parity)} elements whose parities do not add up to the chain's, "
                        f"first {wrong_parity[0]}")
    return problems


def state_registers(models):
    """Maps each flop model to its state register and whether that register holds the inverse of Q."""
    registers = {}
    for name, body in re.findall(r"^module (\S+) \(.*?\);\n(.*?)^endmodule", models, re.M | re.S):
        state = re.search(r"^  reg (\w+);", body, re.M)
        output = re.search(r"^  assign (Q|QN) = (~?)(\w+);", body, re.M)
        if not state or not output:
            continue
        inverse = re.search(rf"^  wire (\w+) = ~{state.group(1)};", body, re.M)
        pin, negated, source = output.groups()
        if source == state.group(1):
            inverted = (pin == "QN") != bool(negated)
        elif inverse and source == inverse.group(1):
            inverted = (pin == "QN") == bool(negated)
        else:
            continue
        registers[name] = (state.group(1), inverted)
    return registers


# SIMULATION
def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-10:]
        raise CheckError(f"{command[0]} exited {result.returncode} (log {log}):\n" + "\n".join(tail))


def observed_length(inputs, outputs, chain, cycles):
    """Finds the lag and polarity at which scan_out repeats scan_in over the last TAIL_CYCLES samples."""
    for lag in range(1, cycles - TAIL_CYCLES + 2):
        for inverted in (0, 1):
            if all(outputs[k][chain] == inputs[k - lag + 1][chain] ^ inverted
                   for k in range(cycles - TAIL_CYCLES, cycles)):
                return lag, inverted
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the stitch stage")
    parser.add_argument("--description", required=True, help="scan description of the released layout")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--testbench", default="tests/scan/scan_shift_tb.sv")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--fault", choices=("cut", "swap"))
    parser.add_argument("--spares", help="name pattern of spare cells, whose flops stay out of the chains")
    parser.add_argument("--spare-list", help="spare cell report of a metal-only change; its free flops stay out")
    parser.add_argument("--cut-after", help="with --fault cut, cut the scan input that this flop drives")
    parser.add_argument("--hold", action="store_true",
                        help="fill every macro before the shift and compare every word after it (scan-mode hold)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    try:
        return check(args)
    except (CheckError, OSError) as error:
        print(f"ERROR {error}")
        print("FIGURE scan_chains_failing unknown")
        print("FIGURE scan_loaded_flops_wrong unknown")
        if args.hold:
            print("FIGURE scan_hold_words_changed unknown")
        return BROKEN


def check(args):
    start = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # NETLIST AND MODELS
    text = Path(args.netlist).read_text()
    if args.fault:
        text = break_netlist(text, args.fault, args.cut_after)
        netlist = work / "netlist_fault.v"
        netlist.write_text(text)
    else:
        netlist = Path(args.netlist)
    cells, empty = netlist_cells(text)
    free = read_spare_list(args.spare_list) if args.spare_list else None
    spares = [name.lstrip("\\") for _, cell, name, _ in instances(text)
              if SCAN_FLOP.match(cell) and (free is not None and name.strip().lstrip("\\") in free
                                            or args.spares and fnmatch.fnmatchcase(name.lstrip("\\"), args.spares))]
    scan_flops = sum(1 for _, cell, _, _ in instances(text) if SCAN_FLOP.match(cell)) - len(spares)
    if args.spares or free is not None:
        print(f"spare scan flops ({args.spare_list or args.spares}) left out of the chains: {len(spares)}")
    macros = {Path(model).stem for model in args.models}
    modelled = write_cell_models(cells - macros, args.lib, work / "cells.v", empty_cells=empty)
    print(f"netlist {args.netlist}: {len(cells)} cell types ({modelled} from Liberty), {scan_flops} scan flops")

    # CHAIN TABLE AND PATTERN
    report = read_chain_report(args.chains)
    lengths = [chain["length"] for chain in report]
    chains = len(lengths)
    if chains != 4 * args.lanes + 4:
        raise CheckError(f"{chains} chains in the report, {4 * args.lanes + 4} expected at LANES = {args.lanes}")
    if sum(lengths) != scan_flops:
        print(f"MISS the chains hold {sum(lengths)} flops, the netlist has {scan_flops} scan flops")
    traces = trace_chains(text, chains)
    traced_wrong = set()
    with open(work / "chains.txt", "w") as table:
        for index, (chain, trace) in enumerate(zip(report, traces)):
            flops = trace["flops"]
            expected_end = f"scan_out[{index}]"
            problems = []
            if trace["end"] != expected_end:
                problems.append(f"ends at {trace['end']}")
            if len(flops) != chain["length"]:
                problems.append(f"{len(flops)} flops")
            if flops and (flops[0], flops[-1]) != (chain["first"], chain["last"]):
                problems.append("first or last flop differs from the report")
            if (len(flops) + trace["inverters"]) % 2 != chain["length"] % 2:
                problems.append(f"{trace['inverters']} inverters on the links")
            if problems:
                traced_wrong.add(index)
                print(f"MISS trace of chain {index}: " + ", ".join(problems))
            table.write(f"chain {index} length {len(flops)} inverters {trace['inverters']} end {trace['end']}\n")
            table.writelines(f"  {name}\n" for name in flops)

    # DESCRIPTION
    description = read_description(args.description)
    described = description["chains"]
    print(f"description {args.description}: design {description['design']}, layout {description['layout']}, "
          f"{len(described)} chains")
    masters = {name.strip().lstrip("\\"): cell for _, cell, name, _ in instances(text)}
    top = re.search(r"^module\s+(\S+)", text, re.M)
    general = []
    if not top or description["design"] != top.group(1):
        general.append(f"design {description['design']}, netlist {top.group(1) if top else 'without a module'}")
    if description["shift"] != "clock clk_scan edge rise enable scan_en 1 mode scan_mode 1":
        general.append(f"shift {description['shift']}")
    if len(described) != chains:
        general.append(f"{len(described)} chains, report {chains}")
    for problem in general:
        print(f"MISS description: {problem}")
    described_wrong = set()
    for index, (chain, trace) in enumerate(zip(report, traces)):
        problems = (description_problems(described[index], index, chain, trace, masters)
                    if index < len(described) else ["not described"])
        if problems:
            described_wrong.add(index)
            print(f"MISS description of chain {index}: " + ", ".join(problems))

    # LOAD TARGETS
    # Every flop of every chain gets a seeded value. Every chain is loaded for the longest chain's
    # length, so flop p of a chain holds the bit driven before edge load_cycles - p, and shows it on
    # scan_out length - p edges after the load.
    load_cycles = max(lengths)
    cycles = 2 * load_cycles + TAIL_CYCLES
    generator = random.Random(args.seed)
    inputs = [[generator.randrange(2) for _ in range(chains)] for _ in range(cycles)]
    registers = state_registers((work / "cells.v").read_text())
    targets = []
    for index in sorted(set(range(chains)) - described_wrong):
        for position, flop in enumerate(described[index]["flops"], 1):
            if masters[flop["name"]] not in registers:
                raise CheckError(f"no state register in the model of {masters[flop['name']]}")
            targets.append({"chain": index, "position": position, "flop": flop, "value": generator.randrange(2)})
    if targets and len({target["value"] for target in targets}) == 1:
        targets[0]["value"] ^= 1
    for target in targets:
        inputs[load_cycles - target["position"]][target["chain"]] = target["value"] ^ target["flop"]["parity_in"]

    # Every instance name is escaped in the reads, because the names hold dots and brackets.
    with open(work / "scan_load_peek.svh", "w") as peeks:
        for target in targets:
            state = registers[masters[target["flop"]["name"]]][0]
            peeks.write(f'$fwrite(peek, "%0d %0d %b\\n", {target["chain"]}, {target["position"]}, '
                        f'dut.\\{target["flop"]["name"]} .{state});\n')
    with open(work / "pattern.hex", "w") as pattern:
        for bits in inputs:
            pattern.write(f"{sum(bit << chain for chain, bit in enumerate(bits)):x}\n")

    # SCAN-MODE HOLD
    # With --hold, every word of every macro gets a seeded value before the first shift edge, and is
    # read back after the shift, two capture edges and the fall of scan_mode. The seed is apart from
    # the chain pattern's, so the load above is the same with and without the hold check.
    hold_macros = macro_arrays(text, args.models) if args.hold else []
    hold_words = {}
    hold_generator = random.Random(args.seed + 7919)
    with open(work / "scan_hold_fill.svh", "w") as fill, open(work / "scan_hold_dump.svh", "w") as dump:
        for index, (name, width, depth) in enumerate(hold_macros):
            for word in range(depth):
                value = hold_generator.getrandbits(width)
                hold_words[(index, word)] = value
                fill.write(f"dut.\\{name} .mem[{word}] = {width}'h{value:x};\n")
                dump.write(f'$fwrite(hold, "%0d %0d %h\\n", {index}, {word}, dut.\\{name} .mem[{word}]);\n')
    if args.hold:
        print(f"hold: {len(hold_macros)} macros, {len(hold_words)} words filled before the shift")

    # BUILD AND RUN
    binary_dir = work / "obj"
    run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--timescale", "1ns/1ps", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         "--top-module", "scan_shift_tb", "--Mdir", str(binary_dir),
         f"-GCHAINS={chains}", f"-GCYCLES={cycles}", f"-GLANES={args.lanes}", f"-GLOAD_CYCLES={load_cycles}",
         f"+incdir+{work}", str(work / "cells.v"), *args.models, str(netlist), args.testbench],
        work / "build.log", BUILD_TIMEOUT_S)
    built = time.time()
    output_path = work / "scan_out.hex"
    peek_path = work / "scan_load_peek.txt"
    hold_path = work / "scan_hold_dump.txt"
    hold_path.unlink(missing_ok=True)
    run([str(binary_dir / "Vscan_shift_tb"), f"+pattern={work / 'pattern.hex'}", f"+out={output_path}",
         f"+peek={peek_path}", *([f"+hold={hold_path}"] if args.hold else [])], work / "run.log", RUN_TIMEOUT_S)

    # COMPARE
    samples = [line.strip() for line in output_path.read_text().splitlines() if line.strip()]
    if len(samples) != cycles:
        raise CheckError(f"{len(samples)} scan_out samples for {cycles} shift cycles")
    outputs = []
    for line in samples:
        if re.search(r"[^0-9a-fA-F]", line):
            raise CheckError(f"unknown scan_out sample {line}")
        value = int(line, 16)
        outputs.append([(value >> chain) & 1 for chain in range(chains)])

    peeked = {}
    for line in peek_path.read_text().splitlines():
        if not re.fullmatch(r"\d+ \d+ [01]", line):
            raise CheckError(f"unparsed peek line {line}")
        index, position, value = map(int, line.split())
        peeked[(index, position)] = value
    if set(peeked) != {(target["chain"], target["position"]) for target in targets}:
        raise CheckError(f"{len(peeked)} peeks for {len(targets)} loaded flops")
    checked, wrong = [0] * chains, [0] * chains
    peek_misses = unload_misses = 0
    with open(work / "loaded.txt", "w") as loaded:
        for target in targets:
            index, position, flop = target["chain"], target["position"], target["flop"]
            inverted = registers[masters[flop["name"]]][1]
            held = peeked[(index, position)] ^ inverted
            sample = outputs[load_cycles - 1 + len(described[index]["flops"]) - position][index]
            unloaded = sample ^ flop["parity_out"]
            checked[index] += 1
            wrong[index] += held != target["value"] or unloaded != target["value"]
            peek_misses += held != target["value"]
            unload_misses += unloaded != target["value"]
            loaded.write(f"{index} {position} {flop['name']} target {target['value']} held {held} "
                         f"unloaded {unloaded}\n")
            if held != target["value"] or unloaded != target["value"]:
                print(f"MISS chain {index} flop {position} {flop['name']}: loaded {target['value']}, "
                      f"held {held}, unloaded {unloaded}")

    hold_changed = 0
    if args.hold:
        if not hold_path.exists():
            raise CheckError(f"the testbench wrote no macro dump {hold_path}: it does not run the hold check")
        dumped = {}
        for line in hold_path.read_text().splitlines():
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit() \
                    or re.search(r"[^0-9a-fA-F]", fields[2]):
                raise CheckError(f"unparsed macro dump line {line}")
            dumped[(int(fields[0]), int(fields[1]))] = int(fields[2], 16)
        if set(dumped) != set(hold_words):
            raise CheckError(f"{len(dumped)} dumped words for {len(hold_words)} filled")
        changed_macros = {}
        for key, value in hold_words.items():
            if dumped[key] != value:
                hold_changed += 1
                changed_macros[key[0]] = changed_macros.get(key[0], 0) + 1
        for index, count in sorted(changed_macros.items()):
            print(f"MISS hold: {count} words of {hold_macros[index][0]} changed during scan")
        print(f"hold: {len(hold_words) - hold_changed} of {len(hold_words)} words unchanged in "
              f"{len(hold_macros) - len(changed_macros)} of {len(hold_macros)} macros")

    failing = 0
    print(f"{'chain':>5} {'length':>6} {'parity':>6} {'observed':>8} {'traced':>6} {'described':>9} "
          f"{'loaded':>6} {'wrong':>5}  result")
    for chain, length in enumerate(lengths):
        parity = length % 2
        matched = all(outputs[k][chain] == inputs[k - length + 1][chain] ^ parity for k in range(length - 1, cycles))
        if matched:
            seen = str(length)
        else:
            lag, inverted = observed_length(inputs, outputs, chain, cycles)
            seen = "none" if lag is None else f"{lag}{'~' if inverted != parity else ''}"
        traced = "ok" if chain not in traced_wrong else "wrong"
        described_ok = "ok" if chain not in described_wrong else "wrong"
        passed = matched and chain not in traced_wrong and chain not in described_wrong and not wrong[chain]
        failing += not passed
        print(f"{chain:>5} {length:>6} {parity:>6} {seen:>8} {traced:>6} {described_ok:>9} {checked[chain]:>6} "
              f"{wrong[chain]:>5}  {'PASS' if passed else 'FAIL'}")
    passed = failing == 0 and sum(lengths) == scan_flops and not general and not hold_changed
    print(f"{cycles} shift cycles, build {built - start:.0f} s, run {time.time() - built:.1f} s")
    print(f"load {load_cycles} cycles: {len(targets)} flops loaded, {peek_misses} held wrong, "
          f"{unload_misses} unloaded wrong")
    print(f"FIGURE scan_chains_failing {failing}")
    print(f"FIGURE scan_flops_shifted {sum(lengths) if passed else 0}")
    print(f"FIGURE scan_loaded_flops_checked {len(targets)}")
    print(f"FIGURE scan_loaded_flops_wrong {sum(wrong)}")
    if args.hold:
        print(f"FIGURE scan_hold_words_checked {len(hold_words)}")
        print(f"FIGURE scan_hold_words_changed {hold_changed}")
    return PASS if passed else MISS


if __name__ == "__main__":
    sys.exit(main())
