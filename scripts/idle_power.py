#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import sys
import time
from pathlib import Path

from scan_shift import CheckError, instances, netlist_cells, run, write_cell_models

PASS, FAIL, BROKEN = 0, 1, 2
BUILD_TIMEOUT_S = 1800
RUN_TIMEOUT_S = 900
POWER_TIMEOUT_S = 1800
SCOPE = "idle_power_tb.bench.dut"
WINDOWS = ("busy", "idle")
GROUPS = ("Clock", "Sequential", "Combinational")
PARTS = ("internal", "switching", "leakage")
TIME_UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;",
                         re.M)


# NETLIST
def tie_pins(text, tie_file):
    """Ties instance pins to constants, one 'instance pin value' line each, * matching any text."""
    ties = [line.split() for line in Path(tie_file).read_text().splitlines() if line.strip()]
    for tie in ties:
        if len(tie) != 3:
            raise CheckError(f"unparsed tie line: {' '.join(tie)}")
    edits = []
    for match, cell, name, pins in instances(text):
        plain = name.lstrip("\\")
        for pattern, pin, value in ties:
            expression = ".*".join(re.escape(part) for part in pattern.split("*"))
            if re.fullmatch(expression, plain) and pin in pins:
                edits.append((match, pin, pins[pin].strip(), value))
                print(f"tie {plain}/{pin} {pins[pin].strip()} -> {value}")
    if not edits:
        raise CheckError(f"no instance pin in the netlist matches {tie_file}")
    pieces, position = [], 0
    for match, pin, old, value in sorted(edits, key=lambda edit: edit[0].start()):
        pieces += [text[position:match.start()], match.group(0).replace(f".{pin}({old})", f".{pin}({value})", 1)]
        position = match.end()
    pieces.append(text[position:])
    return "".join(pieces)


def netlist_nets(text):
    nets = set()
    for _, msb, lsb, name in DECLARATION.findall(text):
        name = name.lstrip("\\")
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            nets.update(f"{name}[{index}]" for index in range(low, high + 1))
        else:
            nets.add(name)
    return nets


# ACTIVITY
def read_header(handle):
    """Maps each identifier code traced in SCOPE to its width and the bit names of every alias."""
    codes, stack, unit = {}, [], None
    for raw in handle:
        words = raw.split()
        if not words:
            continue
        if words[0] == b"$timescale":
            match = re.match(r"(\d+)\s*(fs|ps|ns|us)$", " ".join(word.decode() for word in words[1:-1]))
            if not match:
                raise CheckError(f"unparsed time scale: {raw.decode().strip()}")
            unit = int(match.group(1)) * TIME_UNITS_PS[match.group(2)]
        elif words[0] == b"$scope":
            stack.append(words[2].decode())
        elif words[0] == b"$upscope":
            stack.pop()
        elif words[0] == b"$var" and ".".join(stack) == SCOPE and words[1] == b"wire":
            width, code, name = int(words[2]), words[3], words[4].decode()
            if len(words) > 6:
                msb, lsb = (int(value) for value in re.fullmatch(r"\[(\d+):(\d+)\]", words[5].decode()).groups())
                step = -1 if msb >= lsb else 1
                bits = [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            else:
                bits = [name]
            if len(bits) != width:
                raise CheckError(f"unparsed dump variable: {raw.decode().strip()}")
            codes.setdefault(code, (width, []))[1].append(bits)
        elif words[0] == b"$enddefinitions":
            if unit is None:
                raise CheckError("the dump has no time scale")
            return codes, unit
    raise CheckError("the dump ends inside its header")


def window_activity(path, windows):
    """Counts the toggles and the high time in ps of every traced bit inside each window given in ps."""
    with open(path, "rb") as handle:
        codes, unit = read_header(handle)
        windows = [(round(start / unit), round(end / unit)) for start, end in windows]
        (first_start, first_end), (second_start, second_end) = windows
        scalar = {code for code, (width, _) in codes.items() if width == 1}
        value = dict.fromkeys(codes, -1)
        since = dict.fromkeys(codes, 0)
        toggles = [{code: [0] * codes[code][0] for code in codes} for _ in windows]
        high = [{code: [0] * codes[code][0] for code in codes} for _ in windows]
        first_toggles, second_toggles = ({code: 0 for code in scalar} for _ in windows)
        first_high, second_high = ({code: 0 for code in scalar} for _ in windows)

        def settle(code, old, now):
            width = codes[code][0]
            for index, (start, end) in enumerate(windows):
                overlap = min(now, end) - max(since[code], start)
                if overlap > 0:
                    for bit in range(width):
                        if old >> (width - 1 - bit) & 1:
                            high[index][code][bit] += overlap

        # Scalar changes are nearly every line of the dump, so they are counted inline.
        now = 0
        for raw in handle:
            first = raw[0]
            if first == 48 or first == 49:
                code = raw[1:].rstrip()
                old = value.get(code)
                new = first - 48
                if old is None or old == new:
                    continue
                if old == 1:
                    start = since[code]
                    overlap = min(now, first_end) - max(start, first_start)
                    if overlap > 0:
                        first_high[code] += overlap
                    overlap = min(now, second_end) - max(start, second_start)
                    if overlap > 0:
                        second_high[code] += overlap
                if old >= 0:
                    if first_start <= now < first_end:
                        first_toggles[code] += 1
                    elif second_start <= now < second_end:
                        second_toggles[code] += 1
                value[code] = new
                since[code] = now
            elif first == 35:
                now = int(raw[1:])
            elif first == 98:
                bits, code = raw[1:].split()
                old = value.get(code)
                if old is None:
                    continue
                if bits.strip(b"01"):
                    raise CheckError(f"unknown value in the dump at {now}: {raw.decode().strip()}")
                new = int(bits, 2)
                if old == new:
                    continue
                if old >= 0:
                    settle(code, old, now)
                    width = codes[code][0]
                    for index, (start, end) in enumerate(windows):
                        if start <= now < end:
                            for bit in range(width):
                                if (old ^ new) >> (width - 1 - bit) & 1:
                                    toggles[index][code][bit] += 1
                value[code] = new
                since[code] = now
            elif first in b"xzXZ" and raw[1:].rstrip() in value:
                raise CheckError(f"unknown value in the dump at {now}: {raw.decode().strip()}")

    for code in scalar:
        if value[code] == 1:
            for start, end, counts in ((first_start, first_end, first_high), (second_start, second_end, second_high)):
                overlap = min(now, end) - max(since[code], start)
                if overlap > 0:
                    counts[code] += overlap
        for index, (counts, times) in enumerate(((first_toggles, first_high), (second_toggles, second_high))):
            toggles[index][code][0] = counts[code]
            high[index][code][0] = times[code]
    for code in set(codes) - scalar:
        if value[code] > 0:
            settle(code, value[code], now)
    if now < max(end for _, end in windows):
        raise CheckError(f"the dump ends at {now * unit:.0f} ps, before the last window")
    result = []
    for index in range(len(windows)):
        nets = {}
        for code, (_, aliases) in codes.items():
            for bits in aliases:
                for bit, name in enumerate(bits):
                    nets[name] = (toggles[index][code][bit], round(high[index][code][bit] * unit))
        result.append(nets)
    return result


def write_activity(path, nets, duration):
    with open(path, "w") as handle:
        handle.write(f"duration_ps {duration}\n")
        for name in sorted(nets):
            toggles, high = nets[name]
            handle.write(f"{{{name}}} {toggles} {high}\n")


# REPORTS
def bench_windows(log):
    text = Path(log).read_text()
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        failure = re.search(r"^BENCH FAIL.*$", text, re.M)
        raise CheckError(f"the workload run did not pass: {failure.group(0) if failure else 'no verdict'} (log {log})")
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    edges = {}
    for name in ("busy_start_ns", "busy_end_ns", "idle_start_ns", "idle_end_ns"):
        if name not in figures:
            raise CheckError(f"the workload run printed no FIGURE {name} (log {log})")
        edges[name] = round(float(figures[name]) * 1000)
    windows = [(edges["busy_start_ns"], edges["busy_end_ns"]), (edges["idle_start_ns"], edges["idle_end_ns"])]
    for (start, end), window in zip(windows, WINDOWS):
        if end <= start:
            raise CheckError(f"the {window} window is empty ({start} to {end} ps)")
    return windows


def power_groups(path):
    try:
        groups = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"unreadable power report {path}: {error}")
    table = {}
    for group in GROUPS + ("Macro", "Total"):
        if group not in groups or any(part not in groups[group] for part in PARTS + ("total",)):
            raise CheckError(f"power report {path} has no complete {group} row")
        table[group] = {part: float(groups[group][part]) * 1e3 for part in PARTS + ("total",)}
    table["Cells"] = {part: table["Total"][part] - table["Macro"][part] for part in PARTS + ("total",)}
    return table


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power against full load on the routed netlist.")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of one corner, macros included")
    parser.add_argument("--models", nargs="*", default=[], help="macro simulation models")
    parser.add_argument("--testbench", nargs="+", default=["tb/kettledrum_ref_pkg.sv", "tb/kettledrum_tb.sv"])
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rules", required=True, help="extraction rules")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--tie", help="instance pins tied to constants before simulation")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    try:
        return measure(args)
    except (CheckError, OSError) as error:
        print(f"ERROR {error}")
        print("IDLE POWER ERROR")
        return BROKEN


def measure(args):
    here = Path(__file__).resolve().parent
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for required in [args.layout, args.sdc, args.rules, *args.lib, *args.models, *args.testbench]:
        if not Path(required).is_file():
            raise CheckError(f"missing input {required}")
    for variable in ("TECH_LEF", "SC_LEFS", "MACRO_LEFS"):
        if not os.environ.get(variable):
            raise CheckError(f"{variable} is not set")
    times = {}

    # NETLIST
    # The layout is copied first, so a rebuild of the source folder cannot change it under the run.
    start = time.time()
    layout = work / "kettledrum.def"
    shutil.copyfile(args.layout, layout)
    netlist = work / "kettledrum_routed.v"
    os.environ.update(FINAL_DEF=str(layout), NETLIST_OUT=str(netlist))
    run(["openroad", "-no_splash", "-threads", str(args.jobs), "-exit", str(here / "final_netlist.tcl")],
        work / "netlist.log", POWER_TIMEOUT_S)
    text = netlist.read_text()
    if args.tie:
        text = tie_pins(text, args.tie)
        netlist = work / "kettledrum_tied.v"
        netlist.write_text(text)
    nets = netlist_nets(text)
    cells, empty = netlist_cells(text)
    macros = {Path(model).stem for model in args.models}
    write_cell_models(cells - macros, args.lib, work / "cells.v", empty_cells=empty)
    times["netlist"] = time.time() - start

    # SIMULATION
    start = time.time()
    binary_dir = work / "obj"
    run(["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "--trace-depth", "3",
         "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
         "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "--top-module", "idle_power_tb",
         "--Mdir", str(binary_dir), str(work / "cells.v"), *args.models, str(netlist), *args.testbench,
         str(here / "idle_power.sv")],
        work / "build.log", BUILD_TIMEOUT_S)
    times["build"] = time.time() - start
    start = time.time()
    dump = work / "workload.vcd"
    run([str(binary_dir / "Vidle_power_tb"), "+test=workload", f"+period_ns={args.period_ns}", f"+vcd={dump}"],
        work / "run.log", RUN_TIMEOUT_S)
    windows = bench_windows(work / "run.log")
    times["simulation"] = time.time() - start

    # WINDOWS
    start = time.time()
    activity = window_activity(dump, windows)
    dump.unlink()
    traced = set(activity[0])
    missing = nets - traced
    print(f"{len(nets) - len(missing)} of {len(nets)} nets traced")
    if len(missing) * 2 > len(nets):
        raise CheckError(f"{len(missing)} of {len(nets)} nets have no activity, for example {sorted(missing)[:5]}")
    print(f"{'window':<6} {'start_ns':>10} {'end_ns':>10} {'cycles':>7} {'nets_toggling':>13} {'toggles':>10}")
    for (begin, end), window, nets_window in zip(windows, WINDOWS, activity):
        toggling = sum(1 for toggles, _ in nets_window.values() if toggles)
        total = sum(toggles for toggles, _ in nets_window.values())
        cycles = (end - begin) / (args.period_ns * 1000)
        print(f"{window:<6} {begin / 1000:>10.3f} {end / 1000:>10.3f} {cycles:>7.0f} {toggling:>13} {total:>10}")
        if total == 0:
            raise CheckError(f"no net toggles in the {window} window")
        write_activity(work / f"{window}.act", {name: nets_window[name] for name in nets if name in nets_window},
                       end - begin)
    times["windows"] = time.time() - start

    # POWER
    start = time.time()
    os.environ.update(POWER_WORK=str(work), POWER_LIBS=" ".join(str(Path(lib).resolve()) for lib in args.lib),
                      POWER_DEF=str(layout), POWER_RULES=args.rules, POWER_SDC=args.sdc)
    log = work / "power.log"
    run(["openroad", "-no_splash", "-threads", str(args.jobs), "-exit", str(here / "idle_power.tcl")],
        log, POWER_TIMEOUT_S)
    report = log.read_text()
    errors = re.findall(r"^.*\[ERROR.*$|^Error.*$", report, re.M)
    if errors:
        raise CheckError(f"the power session reported errors (log {log}): {errors[0]}")
    tables = {window: power_groups(work / f"{window}.json") for window in WINDOWS}
    times["power"] = time.time() - start

    # GATED CLOCKS
    # A gate whose output never toggled in the window must leave every clock pin behind it quiet.
    gates = re.findall(r"^GATE (\w+) (\S+) (\S+) (\S+) (\w+) (\d+) (\d+)$", report, re.M)
    if {gate[0] for gate in gates} != set(WINDOWS):
        raise CheckError(f"the power session reported no clock gate in some window (log {log})")
    print()
    print(f"{'window':<6} {'clock gate':<32} {'sim_toggles':>11} {'sta_density_per_ns':>18} {'clock_pins':>10} "
          f"{'active':>6}")
    quiet_leaks = []
    for window, gate, net, density, origin, behind, active in gates:
        toggles = activity[WINDOWS.index(window)].get(net, (None, None))[0]
        print(f"{window:<6} {gate:<32} {toggles if toggles is not None else 'untraced':>11} "
              f"{float(density) * 1e-9:>18.3f} {behind:>10} {active:>6}")
        if toggles is None:
            raise CheckError(f"the output net {net} of {gate} was not traced")
        if toggles == 0 and (float(density) > 0 or int(active) > 0):
            quiet_leaks.append(f"{gate} in the {window} window")
    if quiet_leaks:
        raise CheckError("clock pins behind a closed gate carry activity: " + ", ".join(quiet_leaks))

    # RESULT
    print()
    print(f"{'window':<6} {'group':<13} {'internal_mw':>11} {'switching_mw':>12} {'leakage_mw':>10} {'total_mw':>9}")
    for window in WINDOWS:
        for group in GROUPS + ("Cells", "Macro"):
            row = tables[window][group]
            label = "cells" if group == "Cells" else group.lower()
            print(f"{window:<6} {label:<13} {row['internal']:>11.3f} {row['switching']:>12.3f} "
                  f"{row['leakage']:>10.3f} {row['total']:>9.3f}")
    full = tables["busy"]["Cells"]["total"]
    idle = tables["idle"]["Cells"]["total"]
    if full <= 0:
        raise CheckError("the full-load cell power is not positive")
    share = 100.0 * idle / full
    print()
    print(" ".join(f"{step} {seconds:.0f} s" for step, seconds in times.items()))
    print(f"FIGURE full_load_cell_power_mw {full:.3f}")
    print(f"FIGURE idle_cell_power_mw {idle:.3f}")
    print(f"FIGURE idle_power_pct {share:.2f}")
    if share <= args.limit_pct:
        print("IDLE POWER PASS")
        return PASS
    print(f"IDLE POWER FAIL idle is {share:.2f}% of full load, the limit is {args.limit_pct:g}%")
    return FAIL


if __name__ == "__main__":
    sys.exit(main())
