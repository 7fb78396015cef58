#!/usr/bin/env python3
import argparse
import concurrent.futures
import fnmatch
import os
import re
import shlex
import subprocess
import sys
import time

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flow_gate.tcl")
CLASSES = ["unconstrained_endpoints", "sdc_warnings", "illegal_macros", "unconnected_supply",
           "unrouted_nets", "router_drc", "negative_slack"]
ITEMS_SHOWN = 10


class CannotRun(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description="flow gate on a routed layout")
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--router", required=True, help="command that runs the router on a Tcl script")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=3, help="sessions run at once")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    return parser.parse_args()


def run_session(args, name, command, env):
    log = os.path.join(args.work, f"{name}.log")
    started = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{name}: no result after {args.timeout} s (log {log})")
        except OSError as error:
            raise CannotRun(f"{name}: {error}")
    if status != 0:
        raise CannotRun(f"{name}: exit {status} (log {log})")
    with open(log) as handle:
        return handle.read().splitlines(), time.time() - started


def read_figures(name, lines, keys):
    figures = {}
    items = {}
    for line in lines:
        match = re.match(r"^GATE (\w+) (-?[0-9.]+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
        match = re.match(r"^GATE_ITEM (\w+) (.*)$", line)
        if match:
            items.setdefault(match.group(1), []).append(match.group(2))
    missing = [key for key in keys if key not in figures]
    if missing:
        raise CannotRun(f"{name}: no figure for {', '.join(missing)}")
    return figures, items


def count_sdc_warnings(name, lines):
    try:
        begin = lines.index("GATE_SDC_BEGIN")
        end = lines.index("GATE_SDC_END")
    except ValueError:
        raise CannotRun(f"{name}: the constraints were not read to the end")
    warnings = [line for line in lines[begin + 1:end]
                if re.match(r"^(\[(WARNING|ERROR) |Warning:|Error:)", line)]
    return warnings


def count_violations(report):
    if not os.path.exists(report):
        raise CannotRun(f"drc: the router wrote no report {report}")
    count = 0
    with open(report) as handle:
        for number, line in enumerate(handle, 1):
            if re.match(r"^violation type: ", line):
                count += 1
            elif not re.match(r"^\s+(srcs|bbox|cut)\b", line) and line.strip():
                raise CannotRun(f"drc: line {number} of {report} not understood: {line.strip()}")
    return count


# A class is waived by a gate_<class> row, and negative slack by a row of the sign-off slack check.
def read_pending(path, design):
    if not os.path.exists(path):
        raise CannotRun(f"no pending list {path}")
    waived = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            key = line.split()[0]
            for name in CLASSES:
                if key == f"gate_{name}":
                    waived[name] = key
            parts = key.split(":")
            if len(parts) in (2, 3) and parts[1] == "slack" and fnmatch.fnmatchcase(design, parts[0]):
                waived["negative_slack"] = key
    return waived


def main():
    args = parse_args()
    os.makedirs(args.work, exist_ok=True)
    base = dict(os.environ, GATE_DEF=os.path.abspath(args.def_file), GATE_WORK=os.path.abspath(args.work))
    if not os.path.exists(args.def_file):
        print(f"flow gate: no DEF {args.def_file}")
        print("FLOW GATE CANNOT RUN")
        return 2

    openroad = ["openroad", "-no_splash", "-threads", str(args.threads), "-exit", SCRIPT]
    sessions = {
        "layout": (openroad, dict(GATE_MODE="layout", GATE_CORNER="SS")),
        "drc": (shlex.split(args.router) + [SCRIPT], dict(GATE_MODE="drc", GATE_CORNER="SS")),
    }
    scenes = [("func", "ss"), ("shift", "ss"), ("func", "ff"), ("shift", "ff")]
    for mode, corner in scenes:
        sdc = os.path.abspath(args.func_sdc if mode == "func" else args.shift_sdc)
        work = os.path.join(os.path.abspath(args.work), f"{mode}_{corner}")
        os.makedirs(work, exist_ok=True)
        sessions[f"{mode}_{corner}"] = (openroad, dict(GATE_MODE=mode, GATE_CORNER=corner.upper(),
                                                       GATE_SDC=sdc, GATE_WORK=work))

    started = time.time()
    results = {}
    problems = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_session, args, name, command, dict(base, **env)): name
                   for name, (command, env) in sessions.items()}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            try:
                results[name], seconds = future.result()
                print(f"session {name}: {seconds:.0f} s")
            except CannotRun as error:
                problems.append(str(error))

    figures = {name: 0 for name in CLASSES}
    slack = {}
    items = {}
    try:
        if problems:
            raise CannotRun("; ".join(problems))
        layout, found = read_figures("layout", results["layout"],
                                     ["macros", "macro_pin_shapes", "illegal_macros", "unconnected_supply",
                                      "routed_nets", "unrouted_nets"])
        if layout["macros"] == 0 or layout["macro_pin_shapes"] == 0 or layout["routed_nets"] == 0:
            raise CannotRun("layout: no macro, macro pin or routed net was seen")
        items.update(found)
        for name in ["illegal_macros", "unconnected_supply", "unrouted_nets"]:
            figures[name] = int(layout[name])

        read_figures("drc", results["drc"], ["drc_done"])
        figures["router_drc"] = count_violations(os.path.join(args.work, "drc.rpt"))

        for mode, corner in scenes:
            name = f"{mode}_{corner}"
            checks = ["setup", "hold"] if corner == "ss" else ["hold"]
            keys = ["unconstrained_endpoints"] + [f"worst_{check}" for check in checks] + \
                [f"failing_{check}" for check in checks]
            scene, found = read_figures(name, results[name], keys)
            warnings = count_sdc_warnings(name, results[name])
            # Constraints do not change with the corner, so they are counted at SS only.
            if corner == "ss":
                figures["unconstrained_endpoints"] += int(scene["unconstrained_endpoints"])
                figures["sdc_warnings"] += len(warnings)
                for kind, listed in found.items():
                    items.setdefault(kind, []).extend(f"{mode}: {item}" for item in listed)
                items.setdefault("sdc_warnings", []).extend(f"{mode}: {line}" for line in warnings)
            for check in checks:
                slack[f"{name}_{check}"] = scene[f"worst_{check}"]
                figures["negative_slack"] += int(scene[f"failing_{check}"])
        waived = read_pending(args.pending, args.design)
    except CannotRun as error:
        print(f"flow gate: {error}")
        print("FLOW GATE CANNOT RUN")
        return 2

    # REPORT
    for name in CLASSES:
        print(f"FIGURE gate_{name} {figures[name]}")
    for name, value in slack.items():
        print(f"FIGURE gate_slack_{name}_ps {value:.1f}")
    print(f"FIGURE gate_runtime_s {time.time() - started:.0f}")

    failed = False
    for name in CLASSES:
        if figures[name] == 0:
            verdict = "pass"
            if name in waived:
                verdict += f" (pending row {waived[name]} waives nothing)"
        elif name in waived:
            verdict = f"waived by pending row {waived[name]}"
        else:
            verdict = "FAIL"
            failed = True
        print(f"{name:24} {figures[name]:6}  {verdict}")
        for item in items.get(name, [])[:ITEMS_SHOWN]:
            print(f"    {item}")
        if len(items.get(name, [])) > ITEMS_SHOWN:
            print(f"    and {len(items[name]) - ITEMS_SHOWN} more")
    print("FLOW GATE FAIL" if failed else "FLOW GATE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
