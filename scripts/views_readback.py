import argparse
import concurrent.futures
import fnmatch
import gzip
import os
import re
import subprocess
import sys
import time
from pathlib import Path

SCRIPT = Path(__file__).with_name("views_readback.tcl")
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")

# Port budgets of the specification in each mode, in ps: name, ports, clock, direction, max and min delay.
BUDGETS = {
    "func": [
        ("bb", "bb_*", "clk_core", "input", 290, 0),
        ("ph", "ph_*", "clk_core", "output", 360, 0),
        ("rail_code", "rail_code*", "rail_clk", "output", 1300, 0),
        ("ahb_in", "hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready", "hclk", "input", 1100, 0),
        ("ahb_out", "hrdata* hreadyout hresp", "hclk", "output", 1100, 0),
    ],
    "shift": [
        ("scan_in", "scan_in*", "clk_scan", "input", 2000, 0),
        ("scan_en", "scan_en", "clk_scan", "input", 2000, 0),
        ("scan_out", "scan_out*", "clk_scan", "output", 2000, 0),
    ],
}

# rail_code leaves registers on clk_sm, which the model folds into its clk_core pin.
ARC_CLOCK = {"clk_core": "clk_core", "rail_clk": "clk_core", "hclk": "hclk", "clk_scan": "clk_scan"}
MODE_CLOCKS = {"func": ("clk_core", "hclk"), "shift": ("clk_scan",)}
# rail_clk forwards clk_sm in func and the gated clk_scan in shift, and each model holds it as an arc
# from that clock's pin.
FORWARDED_CLOCK = {"func": "clk_core", "shift": "clk_scan"}
INPUT_CLASSES = ("setup", "hold")
OUTPUT_CLASSES = ("Reg_Clk_to_Q",)
CLOCK_CLASSES = ("min_clock_tree_path", "max_clock_tree_path")

NAME = r"\S+"
NUMBER = r"-?\d+(\.\d+)?"
RECORDS = {
    "unreadable": [NAME, NAME, r".*"],
    "database": [NAME, r"\d+", r"\d+", r"\d+"],
    "pin_mismatch": [NAME, "lef_only|liberty_only"],
    "arc": [NAME, NAME, NAME],
    "latency": [NAME, NUMBER, NUMBER],
    "value": [NAME, NAME, NAME, NUMBER, NUMBER],
    "boundary": [NAME, "max|min", NUMBER, NAME, NAME],
    "clocks": [r".*"],
    "boundary_read": [NAME],
    "block": [NAME, "max|min", NUMBER],
    "end": [],
}


class CannotRun(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Read the hand-off views back as chip integration would")
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--tech-lef", required=True, type=Path)
    parser.add_argument("--lef", required=True, nargs="+", type=Path, help="cell and macro LEFs")
    parser.add_argument("--lib", required=True, nargs="+", type=Path, help="SS Liberty files of cells and macros")
    parser.add_argument("--driver-lib", required=True, type=Path, help="SS Liberty file of the driving cells")
    parser.add_argument("--unread", nargs="*", default=[], help="input ports the interface leaves unread")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=2, help="per session")
    parser.add_argument("--timeout", type=int, default=1800, help="per session, in seconds")
    return parser.parse_args()


def present(path):
    return path.is_file() and path.stat().st_size > 0


def corner_file(path, corner):
    # Only the standard cells have corner views. The macros keep their typical view.
    if corner != "ss":
        path = path.with_name(path.name.replace("_SS_", f"_{corner.upper()}_"))
    if not path.is_file():
        raise CannotRun(f"missing Liberty file {path}")
    return path


def model_name(design, mode, corner):
    return f"{design}_{corner}.lib" if mode == "func" else f"{design}_{mode}_{corner}.lib"


def boundary_name(design, mode):
    return f"{design}_boundary_{mode}.sdc"


def label(mode, corner):
    return corner if mode == "func" else f"{mode}_{corner}"


def expected_views(design):
    names = [f"{design}.lef", f"{design}.gds", f"{design}.def", f"{design}.odb", f"{design}.spef",
             f"{design}.v", f"{design}_physical.v"]
    names += [model_name(design, mode, corner) for mode in MODES for corner in CORNERS]
    names += [f"{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    return names


# VIEWS THAT NEED NO TIMER
def first_lines(path, count=40):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return [handle.readline() for _ in range(count)]


def check_text_views(views, design):
    faults = []
    head = "".join(first_lines(views / f"{design}.def"))
    if not re.search(rf"^DESIGN {re.escape(design)} ;", head, re.M):
        faults.append(f"unreadable {design}.def: no DESIGN {design} in its header")
    head = "".join(first_lines(views / f"{design}.spef"))
    if not re.search(rf'^\*DESIGN "?{re.escape(design)}"?', head, re.M):
        faults.append(f"unreadable {design}.spef: no *DESIGN {design} in its header")
    for name in (f"{design}.v", f"{design}_physical.v"):
        with open(views / name, errors="replace") as handle:
            if not any(re.match(rf"\s*module {re.escape(design)}\b", line) for line in handle):
                faults.append(f"unreadable {name}: no module {design}")
    try:
        import klayout.db
        layout = klayout.db.Layout()
        layout.read(str(views / f"{design}.gds"))
        tops = [cell.name for cell in layout.top_cells()]
        if design not in tops:
            faults.append(f"unreadable {design}.gds: top cells {', '.join(tops)}")
    except ImportError:
        raise CannotRun("the klayout module is missing")
    except RuntimeError as problem:
        faults.append(f"unreadable {design}.gds: {problem}")
    return faults


def read_references(path, clocks):
    references = {}
    pattern = r"# Counted from the (\S+) arrival at \S+, which is (-?[\d.]+) ps late and (-?[\d.]+) ps early"
    for match in re.finditer(pattern, path.read_text()):
        if match.group(1) in clocks:
            references[match.group(1)] = (float(match.group(3)), float(match.group(2)))
    missing = [clock for clock in clocks if clock not in references]
    if missing:
        return None, f"unreadable {path.name}: no reference arrival of {', '.join(missing)}"
    return references, None


def read_lef_pins(path, design):
    pins = []
    inside = False
    ended = False
    current = None
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", design]:
                inside = True
            elif inside and words[:2] == ["END", design]:
                ended = True
                break
            elif inside and words[:1] == ["PIN"] and len(words) > 1:
                current = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif current and words[:1] == ["DIRECTION"]:
                current["direction"] = words[1].lower()
            elif current and words[:1] == ["USE"]:
                current["use"] = words[1]
            elif current and words[:2] == ["END", current["name"]]:
                pins.append(current)
                current = None
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    if not ended or not signals or any(pin["direction"] not in ("input", "output") for pin in signals):
        return None
    return signals


def write_wrapper(pins, design, path):
    buses = {}
    for pin in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        entry = buses.setdefault(base, [pin["direction"], []])
        if index is not None:
            entry[1].append(index)
    lines = [f"module {design}_wrapper ({', '.join(buses)});"]
    for base, (direction, indices) in buses.items():
        if indices and sorted(indices) != list(range(len(indices))):
            raise CannotRun(f"bus {base} of the abstract is not numbered from 0 without gaps")
        width = f"[{len(indices) - 1}:0] " if indices else ""
        lines.append(f"  {direction} {width}{base};")
    connections = ", ".join(f".{base}({base})" for base in buses)
    lines += [f"  {design} u_block ({connections});", "endmodule"]
    path.write_text("\n".join(lines) + "\n")


# SESSIONS
def tcl_budgets(mode):
    return " ".join("{" + f"{name} {{{ports}}} {clock} {direction} {high} {low} {ARC_CLOCK[clock]}" + "}"
                    for name, ports, clock, direction, high, low in BUDGETS[mode])


def run_session(args, key, settings):
    data = args.work / f"{key}.dat"
    log = args.work / f"{key}.log"
    data.unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.update({"READBACK_VIEWS": str(args.views), "READBACK_DESIGN": args.design,
                        "READBACK_DATA": str(data), "READBACK_TECH_LEF": str(args.tech_lef)})
    environment.update(settings)
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", str(SCRIPT)]
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{key} session timed out after {args.timeout} s")
        except FileNotFoundError:
            raise CannotRun("openroad not found")
    if not data.is_file():
        raise CannotRun(f"{key} session wrote no {data} (exit {result.returncode}), see {log}")
    records = read_records(data)
    if result.returncode != 0 and not records["unreadable"]:
        raise CannotRun(f"{key} session failed with exit {result.returncode}, see {log}")
    records["boundary_warnings"] = boundary_warnings(log, records)
    return records


def boundary_warnings(log, records):
    text = log.read_text(errors="replace")
    if "BOUNDARY READ START" not in text:
        if records["boundary_read"]:
            raise CannotRun(f"{log} does not mark the read of the boundary constraints")
        return []
    section = text.split("BOUNDARY READ START", 1)[1]
    if "BOUNDARY READ END" not in section:
        if records["unreadable"]:
            return []
        raise CannotRun(f"{log} does not mark the end of the boundary constraints")
    section = section.split("BOUNDARY READ END", 1)[0]
    return [line.strip() for line in section.splitlines() if re.search(r"warning|error", line, re.I)]


def read_records(path):
    records = {kind: [] for kind in RECORDS}
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.split(" ", 1)
        kind = words[0]
        if kind not in RECORDS:
            raise CannotRun(f"{path}:{number}: unparsed line: {line}")
        pattern = RECORDS[kind]
        fields = words[1].split(" ", len(pattern) - 1) if len(words) > 1 and pattern else []
        if len(fields) != len(pattern) or not all(re.fullmatch(p, f) for p, f in zip(pattern, fields)):
            raise CannotRun(f"{path}:{number}: unparsed line: {line}")
        records[kind].append(fields)
    if not lines or lines[-1] != "end":
        raise CannotRun(f"{path} is cut short")
    return records


# JUDGEMENT
def budget_ports(pins, budget):
    patterns = budget[1].split()
    return [pin["name"] for pin in pins if any(fnmatch.fnmatchcase(pin["name"], p) for p in patterns)]


def check_arcs(records, pins, unread, mode, corner):
    faults = []
    arcs = {}
    for source, target, role in records["arc"]:
        arcs.setdefault(target, set()).add((source, role))
    for budget in BUDGETS[mode]:
        name, _, clock, direction = budget[:4]
        source = ARC_CLOCK[clock]
        classes = INPUT_CLASSES if direction == "input" else OUTPUT_CLASSES
        ports = budget_ports(pins, budget)
        if not ports:
            faults.append(f"{corner}: no port of the abstract matches the {name} budget")
        for port in ports:
            if port in unread:
                continue
            missing = [role for role in classes if (source, role) not in arcs.get(port, set())]
            if missing:
                faults.append(f"{corner}: {port} has no {', '.join(missing)} arc from {source}")
    clock_pins = set(MODE_CLOCKS[mode])
    for clock in sorted(clock_pins):
        missing = [role for role in CLOCK_CLASSES if ("-", role) not in arcs.get(clock, set())]
        if missing:
            faults.append(f"{corner}: clock pin {clock} has no {', '.join(missing)} arc")

    forwarded = FORWARDED_CLOCK[mode]
    if (forwarded, "combinational") not in arcs.get("rail_clk", set()):
        faults.append(f"{corner}: rail_clk has no arc from {forwarded}")

    # The models leave out exceptions with -through or -to, which is harmless only while no port
    # reaches registers of two clocks.
    other_clocks = {clock for other in MODES if other != mode for clock in MODE_CLOCKS[other]}
    for target, found in sorted(arcs.items()):
        clocks = {source for source, role in found if source in clock_pins and source != target}
        if len(clocks) > 1:
            faults.append(f"{corner}: {target} has arcs from {' and '.join(sorted(clocks))}")
        strangers = sorted({source for source, role in found if source in other_clocks})
        if strangers:
            faults.append(f"{corner}: {target} has arcs from {' and '.join(strangers)}, a clock of another mode")
    return faults, arcs


def summarize_values(records):
    summary = {}
    for name, port, role, low, high in records["value"]:
        entry = summary.setdefault((name, role), [float("inf"), float("-inf"), set()])
        entry[0] = min(entry[0], float(low))
        entry[1] = max(entry[1], float(high))
        entry[2].add(port)
    return summary


def main():
    args = parse_arguments()
    args.references = {}
    start = time.time()
    faults = []
    lines = []
    results = None
    try:
        for path in [args.tech_lef, args.driver_lib, *args.lef, *args.lib]:
            if not path.is_file():
                raise CannotRun(f"missing file {path}")
        if not args.views.is_dir():
            raise CannotRun(f"no views folder {args.views}")
        args.views = args.views.resolve()
        args.work.mkdir(parents=True, exist_ok=True)
        args.work = args.work.resolve()

        missing = [name for name in expected_views(args.design) if not present(args.views / name)]
        faults += [f"missing view {name}" for name in missing]

        # Without its boundary file a mode is still read, so that the read-back shows what the file holds.
        boundaries = {}
        for mode in MODES:
            path = args.views / boundary_name(args.design, mode)
            if present(path):
                boundaries[mode] = path
            else:
                faults.append(f"missing view {path.name}")
        pins = None
        if not missing:
            faults += check_text_views(args.views, args.design)
            pins = read_lef_pins(args.views / f"{args.design}.lef", args.design)
            if pins is None:
                faults.append(f"unreadable {args.design}.lef: no macro {args.design} with signal pins "
                              "of known direction")
        if pins is not None:
            wrapper = args.work / "wrapper.v"
            write_wrapper(pins, args.design, wrapper)
            sessions = {"database": {"READBACK_STEP": "database"}}
            for corner in CORNERS:
                for mode in MODES:
                    sessions[f"{mode}_{corner}"] = {
                        "READBACK_STEP": "netlist", "READBACK_CORNER": corner, "READBACK_MODE": mode,
                        "READBACK_BUDGETS": tcl_budgets(mode),
                        "READBACK_CELL_LEFS": " ".join(str(lef) for lef in args.lef),
                        "READBACK_CELL_LIBS": " ".join(str(corner_file(lib, corner)) for lib in args.lib)}
                    references, fault = read_references(args.views / f"{mode}_{corner}.sdc", MODE_CLOCKS[mode])
                    if fault:
                        faults.append(fault)
                        continue
                    args.references[(mode, corner)] = references
                    sessions[f"model_{label(mode, corner)}"] = {
                        "READBACK_STEP": "model", "READBACK_CORNER": corner, "READBACK_MODE": mode,
                        "READBACK_MODEL": model_name(args.design, mode, corner),
                        "READBACK_BOUNDARY": str(boundaries.get(mode, "")), "READBACK_BUDGETS": tcl_budgets(mode),
                        "READBACK_WRAPPER": str(wrapper),
                        "READBACK_DRIVER_LIB": str(corner_file(args.driver_lib, corner)),
                        "READBACK_REFERENCE": " ".join(f"{clock} {early} {late}"
                                                       for clock, (early, late) in references.items())}
            with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
                futures = {key: pool.submit(run_session, args, key, settings) for key, settings in sessions.items()}
                results = {key: future.result() for key, future in futures.items()}
    except CannotRun as problem:
        print(f"views read-back cannot run: {problem}")
        print("READBACK ERROR")
        return 2

    if results is not None:
        for key, records in results.items():
            faults += [f"{key}: unreadable {kind} view {name}: {message}" for kind, name, message in records["unreadable"]]
            faults += [f"{key}: the boundary constraints gave {line}" for line in records["boundary_warnings"]]
        blocks = results["database"]["database"]
        if blocks:
            name, instances, nets, terminals = blocks[0]
            lines.append(f"OpenROAD database: block {name}, {instances} instances, {nets} nets, {terminals} ports")
            if name != args.design:
                faults.append(f"the database holds block {name}, not {args.design}")
        lines.append(f"Abstract: {len(pins)} signal pins, wrapper {wrapper}")
        lines += report_corners(args, results, pins, faults)

    seconds = time.time() - start
    report = args.work / "readback.rpt"
    report.write_text("\n".join(lines + [""] + [f"FAIL {fault}" for fault in faults]
                                + ["", f"Read-back took {seconds:.0f} s."]) + "\n")
    print("\n".join(lines))
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"report in {report}, {seconds:.0f} s")
    print("READBACK FAIL" if faults else "READBACK PASS")
    return 1 if faults else 0


def report_corners(args, results, pins, faults):
    lines = []
    for mode in MODES:
        for corner in CORNERS:
            lines += report_model(args, results, pins, faults, mode, corner)
    return lines


def report_model(args, results, pins, faults, mode, corner):
    lines = []
    name = label(mode, corner)
    records = results.get(f"model_{name}")
    if records is None or records["unreadable"]:
        return lines
    faults += [f"{name}: pin {pin} is in the {side.replace('_only', '')} view only"
               for pin, side in records["pin_mismatch"]]
    arc_faults, arcs = check_arcs(records, pins, args.unread, mode, name)
    faults += arc_faults
    classes = {}
    for source, target, role in records["arc"]:
        classes[role] = classes.get(role, 0) + 1
    lines += ["", f"MODEL {model_name(args.design, mode, corner)}",
              "Arc classes: " + ", ".join(f"{role} {count}" for role, count in sorted(classes.items()))]
    boundary = records["boundary_read"]
    lines.append(f"Boundary constraints: {boundary[0][0]}" if boundary
                 else f"Boundary constraints: none, {boundary_name(args.design, mode)} not read")
    lines.append(f"{'clock':<9} {'reference_early':>15} {'reference_late':>14} {'model_min':>9} {'model_max':>9}")
    for clock, early, late in records["latency"]:
        reference = args.references[(mode, corner)][clock]
        lines.append(f"{clock:<9} {reference[0]:>15.1f} {reference[1]:>14.1f} {float(early):>9.1f} "
                     f"{float(late):>9.1f}")
    lines.append("The budgets count from the reference arrival, the block's register arrival that the "
                 "hand-off SDC counts from. The model's internal latency is what a clock tree tool sees.")
    values = summarize_values(records)
    lines.append(f"{'budget':<10} {'arc':<13} {'ports':>5} {'min_ps':>8} {'max_ps':>8}")
    for (budget, role), (low, high, ports) in sorted(values.items()):
        lines.append(f"{budget:<10} {role:<13} {len(ports):>5} {low:>8.1f} {high:>8.1f}")

    netlist = results[f"{mode}_{corner}"]
    block = {(budget, check): float(slack) for budget, check, slack in netlist["block"]}
    lines.append(f"{'budget':<10} {'check':<6} {'boundary_ps':>11} {'block_ps':>9}  worst path")
    for budget, check, slack, startpoint, endpoint in records["boundary"]:
        kind = "setup" if check == "max" else "hold"
        inside = block.get((budget, check))
        inside_text = f"{inside:>9.1f}" if inside is not None else f"{'-':>9}"
        lines.append(f"{budget:<10} {kind:<6} {float(slack):>11.1f} {inside_text}  {startpoint} to {endpoint}")
        lines.append(f"FIGURE readback_{budget}_{kind}_{name}_ps {float(slack):.1f}")
        if float(slack) < 0:
            faults.append(f"{name}: {budget} {kind} misses its budget by {-float(slack):.1f} ps at the boundary")
    found = {(record[0], record[1]) for record in records["boundary"]}
    for budget, *_ in BUDGETS[mode]:
        for check in ("max", "min"):
            if (budget, check) not in found:
                faults.append(f"{name}: no {'setup' if check == 'max' else 'hold'} path at the {budget} boundary")
    if netlist["clocks"]:
        lines.append(f"{mode}_{corner}.sdc read with the netlist and parasitics, clocks {netlist['clocks'][0][0]}")
    return lines


if __name__ == "__main__":
    sys.exit(main())
