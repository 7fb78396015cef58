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
RUN_TIMEOUT_S = 900
MACROS = {"bank0": 0, "bank1": 1, "bank2": 2, "bank3": 3, "lookahead": 4}
RESULT = re.compile(r"^CASE (PASS|FAIL|BROKEN) (\S+)(?:: (.*))?$", re.M)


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
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work, timeout=RUN_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            return BROKEN, f"timed out after {RUN_TIMEOUT_S} s (log {log})"
        except FileNotFoundError:
            return BROKEN, f"{command[0]} is not installed"
    found = [match for match in RESULT.finditer(log.read_text()) if match.group(2) == case["name"]]
    if len(found) != 1:
        return BROKEN, f"the simulator exited {result.returncode} without one result line (log {log})"
    verdict, _, detail = found[0].groups()
    detail = f"{detail or ''} ({time.time() - started:.0f} s)"
    if verdict == "PASS" and result.returncode == 0:
        return PASS, detail
    if verdict == "FAIL":
        return MISS, detail
    return BROKEN, f"{detail}, simulator exit {result.returncode} (log {log})"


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
    args = parser.parse_args()

    try:
        cases = read_cases(args.cases, args.lanes, args.only)
        missing = [name for name in args.sources if not Path(name).is_file()]
        if missing:
            raise CaseError(f"missing source {' '.join(missing)}")
    except (CaseError, OSError) as error:
        print(f"ERROR {error}")
        return BROKEN
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    file_list = (work / "files.f").resolve()
    file_list.write_text("\n".join(str(Path(name).resolve()) for name in args.sources) + "\n")

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda case: run_case(args, file_list, case), cases))
    words = {PASS: "PASS", MISS: "FAIL", BROKEN: "BROKEN"}
    for case, (status, detail) in zip(cases, outcomes):
        macro = "lookahead" if case["macro"] == 4 else f"bank{case['macro']}"
        print(f"{words[status]:<6} {args.lanes} lanes {case['name']:<21} {case['kind']:<8} lane {case['lane']} {macro:<9} "
              f"address {case['address']:<3} bit {case['bit']:<2} {detail}")
    passed = sum(status == PASS for status, _ in outcomes)
    failed = sum(status == MISS for status, _ in outcomes)
    broken = len(outcomes) - passed - failed
    print(f"{passed} passed, {failed} failed" + (f", {broken} could not run" if broken else ""))
    if broken:
        return BROKEN
    return MISS if failed else PASS


if __name__ == "__main__":
    sys.exit(main())
