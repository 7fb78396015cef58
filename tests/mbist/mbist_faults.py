#!/usr/bin/env python3
"""Runs the memory self-test fault cases and compares each run's fail bits with the reference model."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PASS, MISS, BROKEN = 0, 1, 2
MACROS = {"bank0": 0, "bank1": 1, "bank2": 2, "bank3": 3, "lookahead": 4}
RESULT = re.compile(r"^CASE (PASS|FAIL|BROKEN) (\S+)(?:: (.*))?$", re.M)
RUN_LINE = re.compile(r"^RUN fault on: expected ([0-9a-fA-FxXzZ]+) read ([0-9a-fA-FxXzZ]+) done ([01]) cycles (-?\d+)$", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)


class CaseError(Exception):
    pass


def read_cases(path, lanes, only):
    cases = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 6 or fields[3] not in MACROS:
            raise CaseError(f"{path}:{number}: expected name, kind, lane, bank0 to bank3 or lookahead, address, bit")
        name, kind, lane, macro, address, bit = fields
        if only and name not in only:
            continue
        # Cases name lanes up to 4; a smaller block takes the same fault in lane modulo its lane count.
        cases.append({"name": name, "kind": kind, "lane": int(lane) % lanes, "macro": MACROS[macro],
                      "address": int(address, 0), "bit": int(bit, 0)})
    if only and {case["name"] for case in cases} != set(only):
        raise CaseError(f"no such case: {' '.join(sorted(set(only) - {case['name'] for case in cases}))}")
    if not cases:
        raise CaseError(f"no case in {path}")
    return cases


def run_case(args, file_list, case):
    work = Path(args.work) / case["name"]
    work.mkdir(parents=True, exist_ok=True)
    command = shlex.split(args.simulator) + [
        "-f", str(file_list), "--top", args.top, f"+case={case['name']}", f"+fault={case['kind']}",
        f"+fault_lane={case['lane']}", f"+fault_macro={case['macro']}", f"+fault_address={case['address']}",
        f"+fault_bit={case['bit']}"]
    log = work / "run.log"
    started = time.time()
    seen = {}

    def ended(status, detail):
        return status, detail, seen, time.time() - started

    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return ended(BROKEN, f"timed out after {args.timeout} s (log {log})")
        except FileNotFoundError:
            return ended(BROKEN, f"{command[0]} is not installed")
    text = log.read_text()
    first_run = RUN_LINE.search(text)
    if first_run:
        seen = dict(zip(("expected", "read", "done", "cycles"), first_run.groups()))
    found = [match for match in RESULT.finditer(text) if match.group(2) == case["name"]]
    if len(found) != 1:
        return ended(BROKEN, f"the simulator exited {result.returncode} without one result line (log {log})")
    verdict, _, detail = found[0].groups()
    if verdict == "PASS" and result.returncode == 0 and first_run:
        return ended(PASS, detail or "")
    if verdict == "FAIL":
        return ended(MISS, detail or "")
    return ended(BROKEN, f"{detail or 'no RUN line'}, simulator exit {result.returncode} (log {log})")


def cell_models(args, work):
    """Writes models of the netlist's standard cells from Liberty, leaving out the modules of --sources."""
    sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
    from scan_shift import netlist_cells, write_cell_models, CheckError
    text = Path(args.netlist).read_text()
    if not re.search(r"^\s*module\s+\S+", text, re.M):
        raise CaseError(f"no module in {args.netlist}")
    own = {name for source in args.sources for name in MODULE.findall(Path(source).read_text())}
    cells, empty = netlist_cells(text)
    path = work / "cells.v"
    try:
        modelled = write_cell_models(cells - own, args.lib, path, empty_cells=empty)
    except CheckError as error:
        raise CaseError(str(error))
    print(f"netlist {args.netlist}: {len(cells)} cell types, {modelled} modelled from Liberty, "
          f"{len(cells & own)} from the sources")
    return [path.resolve(), Path(args.netlist).resolve()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="simulator command, read with -f FILES --top TOP +ARGS")
    parser.add_argument("--sources", nargs="+", required=True, help="packages, models, RTL and bench in order")
    parser.add_argument("--top", default="mbist_fault_tb")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--cases", default="tests/mbist/cases.txt")
    parser.add_argument("--only", nargs="*", default=[], help="run only these cases")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--netlist", help="gate-level netlist of the block, in place of the RTL among --sources")
    parser.add_argument("--lib", nargs="+", default=[], help="Liberty files that model the netlist's cells")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each case")
    args = parser.parse_args()
    started = time.time()

    try:
        cases = read_cases(args.cases, args.lanes, args.only)
        missing = [name for name in args.sources + args.lib + ([args.netlist] if args.netlist else [])
                   if not Path(name).is_file()]
        if missing:
            raise CaseError(f"missing source {' '.join(missing)}")
        if args.netlist and not args.lib:
            raise CaseError("a netlist needs --lib for its cells")
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        gates = cell_models(args, work) if args.netlist else []
    except (CaseError, OSError) as error:
        print(f"ERROR {error}")
        print("BROKEN: the fault cases could not run")
        return BROKEN
    file_list = (work / "files.f").resolve()
    names = [Path(name).resolve() for name in args.sources] + gates
    file_list.write_text("\n".join(str(name) for name in names) + "\n")

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda case: run_case(args, file_list, case), cases))
    words = {PASS: "PASS", MISS: "FAIL", BROKEN: "BROKEN"}
    for case, (status, detail, seen, seconds) in zip(cases, outcomes):
        macro = "lookahead" if case["macro"] == 4 else f"bank{case['macro']}"
        if case["kind"] == "none":
            place = f"{'-':<24}"
        else:
            place = f"lane {case['lane']} {macro:<9} {case['address']:>3}:{case['bit']:<2}"
        fields = " ".join(f"{key} {seen.get(key, '-')}" for key in ("expected", "read", "done", "cycles"))
        print(f"{words[status]:<6} {args.lanes} lanes {case['name']:<21} {case['kind']:<8} {place} {fields:<58} "
              f"{seconds:5.0f} s  {detail}")
    passed = sum(outcome[0] == PASS for outcome in outcomes)
    failed = sum(outcome[0] == MISS for outcome in outcomes)
    broken = len(outcomes) - passed - failed
    print(f"{passed} passed, {failed} failed" + (f", {broken} could not run" if broken else ""))
    verdict = BROKEN if broken else MISS if failed else PASS
    print(f"{words[verdict]}: {passed} of {len(cases)} cases at {args.lanes} lanes, wall {time.time() - started:.0f} s")
    return verdict


if __name__ == "__main__":
    sys.exit(main())
