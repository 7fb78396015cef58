#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import math
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

from layout_files import ReadError, read_def, read_lefs

PASS, FAIL, BROKEN = 0, 1, 2

LANE_UNITS = ("lane_input", "cordic_vec", "lookahead", "rail_scale", "cal_read", "cal_interp", "phase_out",
              "mbist_lane", "glue")
CONTROL_UNITS = ("rail_sched", "core_ctrl", "table_update", "mbist_ctrl", "resets")
BUS_UNITS = ("regfile", "ahb_slave", "hclk_mux")
CLOCK_KINDS = ("gate", "pads", "tree", "local_gate", "leaf", "macro_clock", "root", "trunk")
KINDS = ("flop", "logic", "hold") + CLOCK_KINDS + ("scan_trunk", "spare", "macro", "physical")
PARTS = ("internal", "switching", "leakage", "total")
SIGNOFF_GROUPS = ("clock", "sequential", "combinational")

FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
BIT = re.compile(r"\[\d+\]$")

# Register shares below this are read as holding in most workload cycles.
HOLD_SHARE = 0.5
CANDIDATE_FLOPS = 16


class Unreadable(Exception):
    pass


# INPUTS
def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Unreadable(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()[:100]}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed number: {line.strip()[:100]}")
            if not all(math.isfinite(value) for value in values):
                raise Unreadable(f"{path}:{number}: power is not a finite number")
            if abs(values[3] - sum(values[:3])) > 1e-12 + 1e-6 * abs(values[3]):
                raise Unreadable(f"{path}:{number}: total is not internal + switching + leakage")
            if fields[0] in rows:
                raise Unreadable(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise Unreadable(f"{path}: no instance")
    return rows


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            if line.startswith("foreach "):
                break
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()[:100]}")
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed number: {line.strip()[:100]}")
    if not activity:
        raise Unreadable(f"{path}: no activity")
    return activity


def read_groups(path):
    groups = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("GROUP "):
                words = line.split(None, 2)
                if len(words) != 3 or words[1] not in ("clock", "sequential"):
                    raise Unreadable(f"{path}: unparsed line: {line.strip()}")
                groups[words[2].strip()] = words[1]
    if not groups:
        raise Unreadable(f"{path}: no GROUP line")
    return groups


def read_figures(path):
    try:
        report = json.loads(Path(path).read_text())
        figures = {name: float(report["figures"][f"{name}_power_mw"])
                   for name in SIGNOFF_GROUPS + ("macro", "leakage")}
        figures["total"] = float(report["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: no power figures ({error})")
    layouts = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")}
    return figures, layouts


# CLASSIFICATION BY NAME
def named_unit(name):
    """Region and unit of an instance of the RTL hierarchy, None for a flow-made name."""
    match = re.match(r"gen_lane\[(\d+)\]\.(u_lane|u_lane_reset|u_lane_gate)\.(.*)$", name)
    if match:
        lane, level, rest = match.groups()
        if level == "u_lane_gate":
            return f"lane{lane}", "clock"
        unit = re.match(r"u_(\w+)\.", rest) if level == "u_lane" else None
        if unit is None:
            return f"lane{lane}", "glue"
        if unit.group(1) not in LANE_UNITS:
            raise Unreadable(f"{name}: unknown lane unit u_{unit.group(1)}")
        return f"lane{lane}", unit.group(1)
    if re.match(r"u_core_ctrl\.u_(reset_sync|ctrl_reset)\.", name):
        return "control", "resets"
    match = re.match(r"u_(\w+)\.", name)
    if match:
        module = match.group(1)
        if module in CONTROL_UNITS:
            return "control", module
        if module in ("ctrl_gate", "sm_gate"):
            return "control", "clock"
        if module in BUS_UNITS:
            return "bus", module
        if module == "core_mux":
            return "trunk", module
        raise Unreadable(f"{name}: unknown unit u_{module}")
    if "." in name:
        raise Unreadable(f"{name}: unknown hierarchy")
    return None


def regional_gate(name):
    match = re.match(r"gen_lane\[(\d+)\]\.u_lane_gate\.", name)
    if match:
        return f"lane{match.group(1)}"
    if name.startswith("u_ctrl_gate."):
        return "control"
    if name.startswith("u_sm_gate."):
        return "clk_sm"
    return None


def gate_region(name, region):
    """Region below a clock gate. A local gate inside a lane keeps the lane's region."""
    below = regional_gate(name)
    if below is None and not region.startswith("lane"):
        raise Unreadable(f"{name}: clock gate of no known region")
    return below or region


PAD_REGIONS = {"control": "control", "divided": "clk_sm", "ungated": "ungated", "bus": "bus"}
GATE_CLOCKS = {"clk_sm": "clk_sm", "bus": "hclk"}


def pad_region(name):
    match = re.match(r"pad_(lane\d+|control|divided|ungated|bus)_\d+$", name)
    if not match:
        raise Unreadable(f"{name}: pad of no known region")
    return PAD_REGIONS.get(match.group(1), match.group(1))


def region_of_gate(gate):
    return "control" if gate in ("clk_sm", "ungated") else gate


def register_of(name):
    return BIT.sub("", name.split("$", 1)[0])


# CONNECTIVITY
class Layout:
    def __init__(self, def_path, lef_paths):
        lefs = read_lefs(lef_paths)
        layout = read_def(def_path)
        self.masters = {name: entry["master"] for name, entry in layout["components"].items()}
        self.lefs = lefs
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        for net, connections in layout["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.ports[pin] = net
                    continue
                master = self.masters.get(inst)
                if master is None:
                    raise Unreadable(f"net {net} reaches {inst}, which is no component")
                if master not in lefs:
                    raise Unreadable(f"cell {master} is in no LEF given")
                direction = lefs[master]["pins"].get(pin)
                if direction is None:
                    raise Unreadable(f"pin {pin} of {master} is in no LEF given")
                if direction == "OUTPUT":
                    self.driver[net] = inst
                    self.outputs[inst].append((pin, net))
                else:
                    self.loads[net].append((inst, pin))
                    self.inputs[inst].append((pin, net))
        for master in set(self.masters.values()):
            if master not in lefs:
                raise Unreadable(f"cell {master} is in no LEF given")

    def is_macro(self, inst):
        return self.lefs[self.masters[inst]]["class"].startswith("BLOCK")

    def output_pin(self, inst):
        pins = [pin for pin, direction in self.lefs[self.masters[inst]]["pins"].items() if direction == "OUTPUT"]
        return pins[0] if pins else None


def trace_clocks(layout, roots):
    """Clock network cells with their gate region, and the gate region of every register clock pin."""
    cells, sinks = {}, {}
    queue = [(layout.ports[port], region) for port, region in roots.items() if port in layout.ports]
    if len(queue) != len(roots):
        raise Unreadable(f"the DEF lacks a clock port of {sorted(roots)}")
    while queue:
        net, region = queue.pop()
        for inst, pin in layout.loads[net]:
            master = layout.masters[inst]
            if (FLOP.match(master) and pin == "CLK") or layout.is_macro(inst):
                sinks[inst] = region
                continue
            if inst in cells or FLOP.match(master):
                continue
            if GATE.match(master) and pin == "CLK":
                below = gate_region(inst, region)
            elif BUFFER.match(master) or INVERTER.match(master) or inst.endswith(".u_clock_ao"):
                below = "ungated" if inst == "branch_ungated" else region
            else:
                continue
            cells[inst] = below
            queue += [(output, below) for _, output in layout.outputs[inst]]
    return cells, sinks


def clock_kind(layout, inst, region, sinks):
    master = layout.masters[inst]
    if GATE.match(master):
        return region, "gate" if regional_gate(inst) else "local_gate"
    if inst.startswith("pad_"):
        return pad_region(inst), "pads"
    if inst.startswith(("trunk_", "branch_")):
        return "trunk", "trunk"
    if inst.endswith(".u_clock_ao"):
        return ("bus" if inst.startswith("u_hclk_mux.") else "trunk"), "root"
    loads = [load for _, net in layout.outputs[inst] for load, _ in layout.loads[net]]
    if any(FLOP.match(layout.masters[load]) and load in sinks for load in loads):
        return region, "leaf"
    if any(layout.is_macro(load) for load in loads):
        return region, "macro_clock"
    return region, "tree"


def pick(votes):
    return sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]


def attribute_logic(layout, units, anonymous):
    """Gives each flow-made cell the unit of the cells it drives, or failing that of those that drive it."""
    pending = set(anonymous)
    counts = Counter()
    state = {}
    for start in anonymous:
        if start in state:
            continue
        stack = [(start, False)]
        while stack:
            inst, expanded = stack.pop()
            if expanded:
                votes = Counter(units[load] for _, net in layout.outputs[inst] for load, _ in layout.loads[net]
                                if load in units)
                if votes:
                    units[inst] = pick(votes)
                    pending.discard(inst)
                    counts["loads"] += 1
                continue
            if inst in state:
                continue
            state[inst] = True
            stack.append((inst, True))
            for _, net in layout.outputs[inst]:
                stack += [(load, False) for load, _ in layout.loads[net] if load in pending and load not in state]

    # Cells whose loads are only ports or clock pins take the unit of their drivers.
    changed = True
    while pending and changed:
        changed = False
        for inst in sorted(pending):
            votes = Counter(units[layout.driver[net]] for _, net in layout.inputs[inst]
                            if net in layout.driver and layout.driver[net] in units)
            if votes:
                units[inst] = pick(votes)
                pending.discard(inst)
                counts["drivers"] += 1
                changed = True
    return pending, counts


# CLASSIFICATION
def classify(layout, rows, roots):
    """Region, unit and kind of every instance; the names left unclassified."""
    clock_cells, sinks = trace_clocks(layout, roots)
    groups, units, anonymous, unclassified = {}, {}, [], []
    for inst, master in layout.masters.items():
        if PHYSICAL.match(master):
            groups[inst] = ("physical", "physical", "physical")
            continue
        if inst.startswith("spare_"):
            groups[inst] = ("spare", "spare", "spare")
            units[inst] = ("spare", "spare")
            continue
        if inst in clock_cells:
            try:
                region, kind = clock_kind(layout, inst, clock_cells[inst], sinks)
            except Unreadable as error:
                unclassified.append(str(error))
                continue
            groups[inst] = (region_of_gate(region), region, kind)
            continue
        if inst.startswith("scan_trunk_"):
            groups[inst] = ("trunk", "trunk", "scan_trunk")
            continue
        try:
            unit = named_unit(inst)
        except Unreadable as error:
            unclassified.append(str(error))
            continue
        if unit is None:
            anonymous.append(inst)
            continue
        units[inst] = unit
        if layout.is_macro(inst):
            kind = "macro"
        elif FLOP.match(master):
            kind = "flop"
        elif unit[1] == "clock":
            unclassified.append(f"{inst}: clock cell {master} off the clock network")
            continue
        else:
            kind = "logic"
        groups[inst] = unit + (kind,)

    left, counts = attribute_logic(layout, units, anonymous)
    for inst in anonymous:
        if inst in left:
            unclassified.append(f"{inst}: {layout.masters[inst]} drives and is driven by no classified cell")
            continue
        kind = "hold" if re.match(r"hold\d+$", inst) else "logic"
        groups[inst] = units[inst] + (kind,)

    for inst in rows:
        if inst not in layout.masters:
            try:
                named_unit(inst)
                unclassified.append(f"{inst}: in the power report but not in the DEF")
            except Unreadable as error:
                unclassified.append(f"{error}, in the power report but not in the DEF")
    for inst in layout.masters:
        if inst not in rows:
            unclassified.append(f"{inst}: in the DEF but not in the power report")
        elif rows[inst][0] != layout.masters[inst]:
            unclassified.append(f"{inst}: {rows[inst][0]} in the power report, {layout.masters[inst]} in the DEF")
    return groups, sinks, unclassified, counts


# FLOPS
def flop_table(layout, rows, groups, sinks, activity, clock_hz):
    flops = []
    for inst, (region, unit, kind) in groups.items():
        if kind != "flop":
            continue
        gate = sinks.get(inst)
        if gate is None:
            raise Unreadable(f"{inst}: no clock reaches the register")
        clock = GATE_CLOCKS.get(gate, "clk_core")
        pin = layout.output_pin(inst)
        for name in (f"{inst}.{pin}", f"{inst}.CLK"):
            if name not in activity:
                raise Unreadable(f"no activity for {name}")
        internal, switching, leakage, total = rows[inst][1]
        output_rate = activity[f"{inst}.{pin}"][0]
        flops.append({
            "instance": inst, "register": register_of(inst), "region": region, "unit": unit, "gate": gate,
            "clock": clock, "cell": layout.masters[inst], "clock_cycles_per_s": activity[f"{inst}.CLK"][0] / 2,
            "output_transitions_per_s": output_rate, "data_transitions_per_s": activity.get(f"{inst}.D", (0.0, 0))[0],
            "load_share": output_rate / clock_hz[clock],
            "internal_w": internal, "switching_w": switching, "leakage_w": leakage, "total_w": total})
    return flops


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[index]) + [vector[index]] for index in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-30:
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[index][size] / rows[index][index] for index in range(size)]


def hold_energy(flops):
    """Internal energy per clock cycle of a holding flop, by cell: the median over flops whose output and data
    never move, else the intercept of a fit against output and data rates."""
    energies, by_cell = {}, defaultdict(list)
    for flop in flops:
        if flop["clock_cycles_per_s"] > 0:
            by_cell[flop["cell"]].append(flop)
    for cell, members in by_cell.items():
        quiet = [flop["internal_w"] / flop["clock_cycles_per_s"] for flop in members
                 if flop["output_transitions_per_s"] == 0 and flop["data_transitions_per_s"] == 0]
        if len(quiet) >= 3:
            energies[cell] = (statistics.median(quiet), "quiet flops")
            continue
        samples = [(1.0, flop["output_transitions_per_s"] / flop["clock_cycles_per_s"],
                    flop["data_transitions_per_s"] / flop["clock_cycles_per_s"],
                    flop["internal_w"] / flop["clock_cycles_per_s"]) for flop in members]
        fit = None
        if len(samples) >= 6:
            matrix = [[sum(sample[i] * sample[j] for sample in samples) for j in range(3)] for i in range(3)]
            fit = solve(matrix, [sum(sample[i] * sample[3] for sample in samples) for i in range(3)])
        if fit and 0 < fit[0] <= min(sample[3] for sample in samples) * 1.05:
            energies[cell] = (fit[0], "fit")
        else:
            energies[cell] = (min(sample[3] for sample in samples), "least flop")
    return energies


def registers_of(flops):
    registers = {}
    for flop in flops:
        key = (flop["register"], flop["gate"])
        entry = registers.setdefault(key, {"register": flop["register"], "region": flop["region"],
                                           "unit": flop["unit"], "gate": flop["gate"], "clock": flop["clock"],
                                           "flops": 0, "shares": [], "clock_pin_w": 0.0, "internal_w": 0.0,
                                           "total_w": 0.0})
        entry["flops"] += 1
        entry["shares"].append(flop["load_share"])
        entry["clock_pin_w"] += flop["clock_pin_w"]
        entry["internal_w"] += flop["internal_w"]
        entry["total_w"] += flop["total_w"]
    for entry in registers.values():
        finish_register(entry)
    return registers


def finish_register(entry):
    """Load shares of a register: the mean bit, the busiest bit, and the share of cycles in which some bit
    moves if the bits move independently. Savings take the last, which understates them where bits move
    together."""
    shares = entry["shares"]
    entry["mean_share"] = sum(shares) / len(shares)
    entry["max_share"] = max(shares)
    entry["any_share"] = 1.0 - math.prod(1.0 - min(share, 1.0) for share in shares)
    entry["saving_w"] = entry["clock_pin_w"] * (1.0 - entry["any_share"])
    entry["saving_high_w"] = entry["clock_pin_w"] * (1.0 - min(entry["max_share"], 1.0))


def lane_class(name):
    return re.sub(r"^gen_lane\[\d+\]", "gen_lane[*]", name)


def merged(entries, name):
    total = {"register": name, "flops": 0, "shares": [], "clock_pin_w": 0.0, "internal_w": 0.0, "total_w": 0.0,
             "saving_w": 0.0, "saving_high_w": 0.0, "copies": 0}
    for entry in entries:
        for key in ("flops", "clock_pin_w", "internal_w", "total_w", "saving_w", "saving_high_w"):
            total[key] += entry[key]
        total["shares"] += entry["shares"]
        total["copies"] += 1
    total["mean_share"] = sum(total["shares"]) / len(total["shares"])
    total["any_share"] = sum(entry["any_share"] * entry["flops"] for entry in entries) / total["flops"]
    return total


# REPORT
def milliwatts(value):
    return f"{value * 1e3:.3f}"


def table(lines, header, body, widths=None):
    widths = widths or [max(len(str(row[index])) for row in [header] + body) for index in range(len(header))]
    line = "  ".join("-" * width for width in widths)
    lines.append(line)
    lines.append("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                           for index, (cell, width) in enumerate(zip(header, widths))))
    lines.append(line)
    for row in body:
        lines.append("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))
    lines.append(line)
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power by region, unit and kind, from a sign-off "
                                                 "power run, with the load share of every flop")
    parser.add_argument("--signoff", required=True, type=Path, help="output folder of the sign-off power run")
    parser.add_argument("--instances", type=Path, help="instance power table, in place of the run's own")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="routed DEF that the run judged")
    parser.add_argument("--lef", required=True, nargs="+", type=Path, help="cell and macro LEFs")
    parser.add_argument("--clock-hz", nargs="+", required=True, help="frequency of each register clock, NAME=HZ")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    try:
        return breakdown(args)
    except (Unreadable, ReadError, OSError) as error:
        print(f"ERROR {error}")
    except Exception as error:
        print(f"ERROR {type(error).__name__}: {error}")
    print("POWER BREAKDOWN ERROR")
    return BROKEN


def breakdown(args):
    instances_path = args.instances or args.signoff / "power" / "instances.tsv"
    for path in (instances_path, args.signoff / "activity" / "activity.tcl", args.signoff / "power" / "clocks.log",
                 args.signoff / "report.json", args.def_file, *args.lef):
        if not path.is_file():
            raise Unreadable(f"missing input {path}")
    clock_hz = {}
    for item in args.clock_hz:
        name, _, value = item.partition("=")
        try:
            clock_hz[name] = float(value)
        except ValueError:
            raise Unreadable(f"unparsed clock frequency {item}")
    for name in ("clk_core", "clk_sm", "hclk"):
        if clock_hz.get(name, 0) <= 0:
            raise Unreadable(f"no frequency for {name}")

    # READ
    rows = read_instances(instances_path)
    figures, judged = read_figures(args.signoff / "report.json")
    digest = hashlib.sha256(args.def_file.read_bytes()).hexdigest()
    if judged and digest not in judged.values():
        raise Unreadable(f"{args.def_file} (sha256 {digest[:12]}) is not the DEF that the run judged")
    activity = read_activity(args.signoff / "activity" / "activity.tcl")
    signoff_groups = read_groups(args.signoff / "power" / "clocks.log")
    layout = Layout(args.def_file, args.lef)

    # CLASSIFY
    groups, sinks, unclassified, counts = classify(layout, rows, {"clk_core": "trunk", "hclk": "bus"})
    faults = []
    if unclassified:
        faults.append(f"{len(unclassified)} instances unclassified, among them: " + "; ".join(unclassified[:5]))
    groups = {inst: group for inst, group in groups.items() if inst in rows}

    # MAPPING
    differ = []
    for inst, (_, _, kind) in groups.items():
        if kind in CLOCK_KINDS:
            expected = "clock"
        elif kind in ("flop", "macro") or (kind == "spare" and FLOP.match(rows[inst][0])):
            expected = "sequential"
        else:
            expected = "combinational"
        if signoff_groups.get(inst, "combinational") != expected:
            differ.append(inst)
    if differ:
        faults.append(f"{len(differ)} instances are in another sign-off group than their kind gives, among them "
                      + ", ".join(differ[:5]))

    # TOTALS
    file_total = [sum(values[index] for _, values in rows.values()) for index in range(4)]
    group_total = [0.0] * 4
    by_group = defaultdict(lambda: [0, [0.0] * 4])
    for inst, group in groups.items():
        entry = by_group[group]
        entry[0] += 1
        entry[1] = [a + b for a, b in zip(entry[1], rows[inst][1])]
        group_total = [a + b for a, b in zip(group_total, rows[inst][1])]
    for part, grouped, listed in zip(PARTS, group_total, file_total):
        if abs(grouped - listed) > 1e-9:
            faults.append(f"{part} power of the groups {grouped * 1e3:.6f} mW, of the file {listed * 1e3:.6f} mW")
    cells_total = sum(rows[inst][1][3] for inst, group in groups.items() if group[2] != "macro")
    signoff_cells = sum(figures[name] for name in SIGNOFF_GROUPS) * 1e-3
    if abs(cells_total - signoff_cells) > 5e-7:
        faults.append(f"standard cells {cells_total * 1e3:.3f} mW, sign-off clock + sequential + combinational "
                      f"{signoff_cells * 1e3:.3f} mW")

    # FLOPS
    flops = flop_table(layout, rows, groups, sinks, activity, clock_hz)
    energies = hold_energy(flops)
    for flop in flops:
        energy = energies.get(flop["cell"], (0.0, ""))[0]
        flop["clock_pin_w"] = energy * flop["clock_cycles_per_s"]
    registers = registers_of(flops)

    args.out.mkdir(parents=True, exist_ok=True)
    lines = []
    write_report(lines, args, figures, rows, groups, by_group, signoff_groups, flops, energies, registers,
                 cells_total, digest)
    lines.append(f"Flow-made cells given the unit of the cells they drive: {counts['loads']}, of the cells that "
                 f"drive them: {counts['drivers']}.")
    lines.append("")

    def kind_power(kinds):
        return sum(values[3] for (_, _, kind), (_, values) in by_group.items() if kind in kinds) * 1e3

    results = {"cell_power_mw": cells_total * 1e3, "flop_power_mw": kind_power({"flop"}),
               "logic_power_mw": kind_power({"logic"}), "hold_power_mw": kind_power({"hold"}),
               "clock_tree_power_mw": kind_power(set(CLOCK_KINDS) | {"scan_trunk"}),
               "leaf_power_mw": kind_power({"leaf"}),
               "hold_buffers": sum(count for (_, _, kind), (count, _) in by_group.items() if kind == "hold"),
               "flops": len(flops), "flops_never_loading": sum(1 for flop in flops if flop["load_share"] == 0),
               "clock_pin_power_mw": sum(flop["clock_pin_w"] for flop in flops) * 1e3}
    lines += [f"FIGURE {name} {value:.3f}" if isinstance(value, float) else f"FIGURE {name} {value}"
              for name, value in results.items()]
    write_tables(args.out, by_group, flops, registers)

    if faults:
        lines += ["FAIL " + fault for fault in faults]
        lines.append("POWER BREAKDOWN FAIL")
    else:
        lines.append("POWER BREAKDOWN PASS")
    (args.out / "power_breakdown.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return FAIL if faults else PASS


def write_tables(out, by_group, flops, registers):
    with open(out / "power_groups.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["region", "unit", "kind", "instances", "internal_mw", "switching_mw", "leakage_mw",
                         "total_mw"])
        for (region, unit, kind), (count, values) in sorted(by_group.items()):
            writer.writerow([region, unit, kind, count] + [f"{value * 1e3:.6f}" for value in values])
    columns = ["instance", "register", "region", "unit", "gate", "clock", "cell", "clock_cycles_per_s",
               "output_transitions_per_s", "load_share", "clock_pin_w", "internal_w", "switching_w", "leakage_w",
               "total_w"]
    with open(out / "flops.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(columns)
        for flop in sorted(flops, key=lambda flop: flop["instance"]):
            writer.writerow([flop[column] if isinstance(flop[column], str) else f"{flop[column]:.6g}"
                             for column in columns])
    with open(out / "registers.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["register", "region", "unit", "gate", "clock", "flops", "mean_load_share",
                         "max_load_share", "clock_pin_uw", "internal_uw", "total_uw", "gated_saving_uw"])
        for entry in sorted(registers.values(), key=lambda entry: (entry["register"], entry["gate"])):
            writer.writerow([entry["register"], entry["region"], entry["unit"], entry["gate"], entry["clock"],
                             entry["flops"], f"{entry['mean_share']:.4f}", f"{entry['max_share']:.4f}",
                             f"{entry['clock_pin_w'] * 1e6:.2f}", f"{entry['internal_w'] * 1e6:.2f}",
                             f"{entry['total_w'] * 1e6:.2f}", f"{entry['saving_w'] * 1e6:.2f}"])


def write_report(lines, args, figures, rows, groups, by_group, signoff_groups, flops, energies, registers,
                 cells_total, digest):
    lanes = sorted({region for region, _, _ in by_group if region.startswith("lane")}, key=lambda name: int(name[4:]))
    tree = set(CLOCK_KINDS) | {"scan_trunk"}

    def power(select):
        count, total = 0, 0.0
        for group, (number, values) in by_group.items():
            if select(*group):
                count += number
                total += values[3]
        return count, total

    def mw(select, share=1.0):
        return milliwatts(power(select)[1] * share)

    lines.append(f"Sign-off run {args.signoff}, layout {args.def_file} (sha256 {digest[:12]})")
    lines.append("")

    # BASELINE
    lines.append("SIGN-OFF FIGURES (mW)")
    body = [[name, f"{figures[name]:.3f}"] for name in SIGNOFF_GROUPS]
    body += [["clock + sequential + combinational", f"{sum(figures[name] for name in SIGNOFF_GROUPS):.3f}"],
             ["macro", f"{figures['macro']:.3f}"], ["leakage, within the above", f"{figures['leakage']:.3f}"],
             ["total", f"{figures['total']:.3f}"], ["standard cells of the instance table", milliwatts(cells_total)]]
    table(lines, ["group", "mW"], body)

    lines.append("KINDS AGAINST SIGN-OFF GROUPS AND POWER PARTS (mW)")
    split = defaultdict(lambda: defaultdict(float))
    for inst, group in groups.items():
        split[group[2]][signoff_groups.get(inst, "combinational")] += rows[inst][1][3]
        for part, value in zip(PARTS[:3], rows[inst][1]):
            split[group[2]][part] += value
    body = [[kind, power(lambda r, u, k, kind=kind: k == kind)[0]]
            + [milliwatts(split[kind][name]) for name in SIGNOFF_GROUPS + PARTS[:3]]
            for kind in KINDS if kind != "macro"]
    table(lines, ["kind", "instances"] + list(SIGNOFF_GROUPS + PARTS[:3]), body)

    # REGIONS
    lines.append("REGIONS (mW)")
    columns = (("flop",), ("logic",), ("hold",), tuple(tree))
    body = []
    for name, select in [(lane, lambda r, u, k, lane=lane: r == lane) for lane in lanes] + [
            ("control", lambda r, u, k: r == "control"), ("bus", lambda r, u, k: r == "bus"),
            ("trunk", lambda r, u, k: r == "trunk"), ("spare", lambda r, u, k: r == "spare"),
            ("self-test, within the above", lambda r, u, k: u in ("mbist_lane", "mbist_ctrl")),
            ("all", lambda r, u, k: True)]:
        body.append([name, power(lambda r, u, k: select(r, u, k) and k == "flop")[0]]
                    + [mw(lambda r, u, k, kinds=kinds: select(r, u, k) and k in kinds) for kinds in columns]
                    + [mw(lambda r, u, k: select(r, u, k) and k != "macro")])
    table(lines, ["region", "flops", "flop", "logic", "hold", "clock tree", "total"], body)

    lines.append(f"LANE UNITS, MEAN OF {len(lanes)} LANES (mW)")
    body = []
    for unit in LANE_UNITS:
        select = lambda r, u, k, unit=unit: r in lanes and u == unit
        body.append([unit, round(power(lambda r, u, k: select(r, u, k) and k == "flop")[0] / len(lanes))]
                    + [mw(lambda r, u, k, kinds=kinds: select(r, u, k) and k in kinds, 1 / len(lanes))
                       for kinds in columns[:3] + (("flop", "logic", "hold"),)])
    body.append(["clock tree below the gate", "-", "-", "-", "-", mw(lambda r, u, k: r in lanes and k in tree,
                                                                     1 / len(lanes))])
    table(lines, ["unit", "flops", "flop", "logic", "hold", "total"], body)

    lines.append("CONTROL AND BUS UNITS (mW)")
    body = []
    for region, units in (("control", CONTROL_UNITS), ("bus", BUS_UNITS)):
        for unit in units:
            select = lambda r, u, k, region=region, unit=unit: r == region and u == unit
            body.append([f"{region} {unit}", power(lambda r, u, k: select(r, u, k) and k == "flop")[0]]
                        + [mw(lambda r, u, k, kinds=kinds: select(r, u, k) and k in kinds)
                           for kinds in columns[:3] + (("flop", "logic", "hold"),)])
    table(lines, ["unit", "flops", "flop", "logic", "hold", "total"], body)

    # CLOCK TREE
    lines.append("CLOCK TREE BY GATE (cells / mW)")
    body = []
    for gate in lanes + ["control", "clk_sm", "ungated", "bus", "trunk"]:
        row = [gate]
        for kind in CLOCK_KINDS + ("scan_trunk",):
            count, total = power(lambda r, u, k: u == gate and k == kind)
            row.append(f"{count} / {milliwatts(total)}" if count else "-")
        pins = sum(1 for flop in flops if flop["gate"] == gate)
        leaf = power(lambda r, u, k: u == gate and k == "leaf")[1]
        body.append(row + [mw(lambda r, u, k: u == gate and k in tree), pins,
                           f"{leaf / pins * 1e6:.2f}" if pins else "-"])
    table(lines, ["gate"] + list(CLOCK_KINDS) + ["scan_trunk", "total", "flops", "leaf uW a flop"], body)

    count, _ = power(lambda r, u, k: k == "hold")
    parts = [sum(values[index] for (_, _, kind), (_, values) in by_group.items() if kind == "hold")
             for index in range(4)]
    lines.append(f"HOLD BUFFERS: {count} cells, {milliwatts(parts[3])} mW (internal {milliwatts(parts[0])}, "
                 f"switching {milliwatts(parts[1])}, leakage {milliwatts(parts[2])})")
    masters = Counter(rows[inst][0] for inst, group in groups.items() if group[2] == "hold")
    lines.append("  " + ", ".join(f"{cell} {number}" for cell, number in masters.most_common()))
    lines.append("")

    # FLOPS
    lines.append("FLOPS BY CLOCK")
    body = []
    for clock_name in ("clk_core", "clk_sm", "hclk"):
        members = [flop for flop in flops if flop["clock"] == clock_name]
        if members:
            body.append([clock_name, len(members), f"{mean(flop['load_share'] for flop in members):.3f}",
                         sum(1 for flop in members if flop["load_share"] == 0),
                         milliwatts(sum(flop["clock_pin_w"] for flop in members)),
                         milliwatts(sum(flop["total_w"] for flop in members))])
    table(lines, ["clock", "flops", "mean load share", "never load", "clock pin mW", "total mW"], body)

    lines.append("HOLDING CLOCK-PIN ENERGY BY CELL (internal fJ per clock cycle)")
    body = [[cell, sum(1 for flop in flops if flop["cell"] == cell), f"{energy * 1e15:.3f}", source]
            for cell, (energy, source) in sorted(energies.items())]
    table(lines, ["cell", "flops", "fJ", "from"], body)

    lines.append("LOAD SHARE BY UNIT, ALL LANES TOGETHER")
    units = defaultdict(list)
    for flop in flops:
        units[("lanes" if flop["region"].startswith("lane") else flop["region"], flop["unit"])].append(flop)
    body = []
    for (region, unit), members in sorted(units.items()):
        shares = sorted(flop["load_share"] for flop in members)
        body.append([f"{region} {unit}", len(members), f"{mean(shares):.3f}", f"{shares[len(shares) // 2]:.3f}",
                     sum(1 for share in shares if share == 0), sum(1 for share in shares if share < 0.05),
                     milliwatts(sum(flop["clock_pin_w"] for flop in members)),
                     milliwatts(sum(flop["total_w"] for flop in members))])
    table(lines, ["unit", "flops", "mean share", "median", "never", "below 0.05", "clock pin mW", "total mW"], body)

    # CANDIDATES
    chosen, excluded = candidate_list(registers)
    lines.append(f"LOCAL GATE CANDIDATES: {CANDIDATE_FLOPS} flops or more behind one lane gate or on hclk, "
                 f"moving in under {HOLD_SHARE:.0%} of cycles, all lanes together")
    candidate_table(lines, chosen)
    lines.append(f"Together {sum(entry['flops'] for entry in chosen)} flops, saving "
                 f"{milliwatts(sum(entry['saving_w'] for entry in chosen))} to "
                 f"{milliwatts(sum(entry['saving_high_w'] for entry in chosen))} mW. Behind the control gate, "
                 f"on clk_sm and on the ungated branch the same rule finds {sum(e['flops'] for e in excluded)} "
                 f"flops saving {milliwatts(sum(entry['saving_w'] for entry in excluded))} mW.")
    lines.append("")

    lines.append("PLAN CANDIDATES, ONE GATE A LANE")
    body = []
    for name, select in (("lane self-test flops", lambda flop: flop["unit"] == "mbist_lane"),
                         ("self-test controller", lambda flop: flop["unit"] == "mbist_ctrl"),
                         ("calibration write data",
                          lambda flop: re.search(r"u_cal_read\.write_data(_low|_high)?$", flop["register"])),
                         ("table read data",
                          lambda flop: re.search(r"u_cal_read\.(tbl_rdata|read_data_low|read_data_high)$",
                                                 flop["register"])),
                         ("CORDIC x, y, z",
                          lambda flop: re.search(r"u_cordic_vec\.([xyz]\[|stage\[\d+\]\.[xyz]_bits)",
                                                 flop["register"]))):
        clusters = defaultdict(list)
        for flop in flops:
            if select(flop):
                clusters[flop["gate"]].append(flop)
        entries = [cluster_of(members) for members in clusters.values()]
        if not entries:
            body.append([name, 0, 0, "--", "--", "--", "--", "--"])
            continue
        body.append([name, len(entries), sum(entry["flops"] for entry in entries),
                     f"{mean(share for entry in entries for share in entry['shares']):.3f}",
                     f"{max(entry['any_share'] for entry in entries):.3f}",
                     milliwatts(sum(entry["clock_pin_w"] for entry in entries)),
                     milliwatts(sum(entry["saving_w"] for entry in entries)),
                     milliwatts(sum(entry["total_w"] for entry in entries))])
    table(lines, ["candidate", "gates", "flops", "mean share", "any share", "clock pin mW", "saving mW",
                  "total mW"], body)

    lines.append("LARGEST REGISTERS BY POWER, ALL LANES TOGETHER")
    classes = defaultdict(list)
    for entry in registers.values():
        classes[lane_class(entry["register"])].append(entry)
    largest = sorted((merged(entries, name) for name, entries in classes.items()), key=lambda e: -e["total_w"])
    body = [[entry["register"], entry["copies"], entry["flops"], f"{entry['mean_share']:.3f}",
             milliwatts(entry["clock_pin_w"]), milliwatts(entry["total_w"])] for entry in largest[:20]]
    table(lines, ["register", "copies", "flops", "mean share", "clock pin mW", "total mW"], body)

    cordic_table(lines, flops, len(lanes))


def mean(values):
    values = list(values)
    return sum(values) / len(values)


def cluster_of(members):
    entry = {"flops": len(members), "shares": [flop["load_share"] for flop in members],
             "clock_pin_w": sum(flop["clock_pin_w"] for flop in members),
             "internal_w": sum(flop["internal_w"] for flop in members),
             "total_w": sum(flop["total_w"] for flop in members)}
    finish_register(entry)
    return entry


def candidate_list(registers):
    """Registers big enough for a gate of their own, and per unit and gate the smaller holding registers
    together, merged over the lanes; those where the plan puts no local gate apart."""
    found = []
    small = defaultdict(list)
    for entry in registers.values():
        if entry["flops"] >= CANDIDATE_FLOPS and entry["any_share"] < HOLD_SHARE:
            found.append(entry)
        elif entry["flops"] < CANDIDATE_FLOPS and entry["max_share"] < HOLD_SHARE:
            small[(entry["region"], entry["unit"], entry["gate"])].append(entry)
    for (region, unit, gate), entries in small.items():
        members = [{"load_share": share, "clock_pin_w": entry["clock_pin_w"] / entry["flops"],
                    "internal_w": entry["internal_w"] / entry["flops"], "total_w": entry["total_w"] / entry["flops"]}
                   for entry in entries for share in entry["shares"]]
        if len(members) < CANDIDATE_FLOPS:
            continue
        group = cluster_of(members)
        prefix = f"gen_lane[{region[4:]}].u_lane.u_{unit}" if region.startswith("lane") else f"u_{unit}"
        group.update(register=f"{prefix} smaller registers", region=region, unit=unit, gate=gate)
        if group["any_share"] < HOLD_SHARE:
            found.append(group)
    chosen, excluded = defaultdict(list), defaultdict(list)
    for entry in found:
        (excluded if entry["gate"] in ("control", "clk_sm", "ungated") else chosen)[lane_class(entry["register"])] \
            .append(entry)
    return [sorted((merged(entries, name) for name, entries in classes.items()), key=lambda e: -e["saving_w"])
            for classes in (chosen, excluded)]


def candidate_table(lines, entries):
    body = [[entry["register"], entry["copies"], entry["flops"], f"{entry['mean_share']:.3f}",
             f"{entry['any_share']:.3f}", milliwatts(entry["clock_pin_w"]), milliwatts(entry["saving_w"]),
             milliwatts(entry["saving_high_w"])] for entry in entries]
    table(lines, ["register", "copies", "flops", "mean share", "any share", "clock pin mW", "saving mW",
                  "at most mW"], body)


def cordic_table(lines, flops, lanes):
    """Bits that never move, and top bits that move exactly as often as the top bit (sign copies)."""
    stages = defaultdict(lambda: defaultdict(dict))
    for flop in flops:
        match = re.search(r"u_cordic_vec\.([xyz])\[(\d+)\]\[(\d+)\]", flop["instance"])
        if match:
            stages[int(match.group(2))][(flop["region"], match.group(1))][int(match.group(3))] = flop
    lines.append("CORDIC STAGE REGISTERS, ALL LANES TOGETHER: flops, flops that never move, top bits that move "
                 "exactly with the top bit")
    body = []
    totals = [0, 0.0]
    for stage in sorted(stages):
        row = [stage]
        spare_power = 0.0
        for axis in "xyz":
            count = never = copies = 0
            for (region, name), bits in stages[stage].items():
                if name != axis:
                    continue
                count += len(bits)
                quiet = [flop for flop in bits.values() if flop["output_transitions_per_s"] == 0]
                never += len(quiet)
                spare_power += sum(flop["total_w"] for flop in quiet)
                order = sorted(bits, reverse=True)
                top = bits[order[0]]["output_transitions_per_s"]
                run = 0
                for bit in order[1:]:
                    if top == 0 or bits[bit]["output_transitions_per_s"] != top:
                        break
                    run += 1
                    spare_power += bits[bit]["total_w"]
                copies += run
            row += [count, never, copies]
            totals[0] += never + copies
        totals[1] += spare_power
        body.append(row + [milliwatts(spare_power)])
    table(lines, ["stage", "x", "x never", "x copies", "y", "y never", "y copies", "z", "z never", "z copies",
                  "never and copies mW"], body)
    lines.append(f"Never moving or copying the top bit: {totals[0] / lanes:.0f} flops a lane, "
                 f"{milliwatts(totals[1] / lanes)} mW a lane in their own power.")
    lines.append("")


if __name__ == "__main__":
    sys.exit(main())
