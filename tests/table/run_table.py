#!/usr/bin/env python3
"""Runs the table reset testbench at each lane count and judges its result lines."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

PASS, MISS, BROKEN = 0, 1, 2
RESULT = re.compile(r"^RESULT lanes (\d+) checks (\d+) misses (\d+)$", re.M)
FIGURE = re.compile(r"^FIGURE table_(checks|misses)_(\w+) (\d+)$", re.M)
# Each kind must have run. A setup miss means the sequence never reached the case it was built for.
KINDS = ("setup", "busy", "readback", "phases", "both", "bus", "transfer")
LISTED = 12


class RunError(Exception):
    pass


def run_lanes(args, lanes):
    work = Path(args.work) / f"lanes{lanes}"
    work.mkdir(parents=True, exist_ok=True)
    file_list = (work / "files.f").resolve()
    file_list.write_text("".join(f"{Path(name).resolve()}\n" for name in args.sources))
    log = work / "run.log"
    line = shlex.split(args.simulator) + ["-f", str(file_list), "--top", args.top, "-G", f"LANES={lanes}"]
    with open(log, "w") as handle:
        handle.write(" ".join(line) + "\n")
        handle.flush()
        try:
            result = subprocess.run(line, stdout=handle, stderr=subprocess.STDOUT, cwd=work, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise RunError(f"timed out after {args.timeout} s (log {log})")
        except FileNotFoundError:
            raise RunError(f"{line[0]} is not installed")
    return log.read_text(), result.returncode, log


def judge(lanes, text, status, log):
    """Prints the lines of one run and returns its verdict."""
    listed = 0
    for line in text.splitlines():
        if line.startswith(("MISS ", "NOTE ", "TIMEOUT")) and listed < LISTED:
            print(f"  {line}")
            listed += line.startswith("MISS ")
    found = RESULT.findall(text)
    if len(found) != 1 or int(found[0][0]) != lanes:
        print(f"BROKEN at {lanes} lanes: no result line, simulator exit {status} (log {log})")
        return BROKEN, 0
    figures = {(kind, name): int(value) for kind, name, value in FIGURE.findall(text)}
    for name in KINDS:
        print(f"  {name:<9} {figures.get(('checks', name), 0):>6} checks {figures.get(('misses', name), 0):>5} misses")
    checks, misses = int(found[0][1]), int(found[0][2])
    unrun = [name for name in KINDS if figures.get(("checks", name), 0) == 0]
    if unrun or figures.get(("misses", "setup"), 0) or status != 0:
        print(f"BROKEN at {lanes} lanes: unrun {' '.join(unrun) or '-'}, "
              f"setup misses {figures.get(('misses', 'setup'), 0)}, simulator exit {status} (log {log})")
        return BROKEN, checks
    if misses:
        print(f"FAIL at {lanes} lanes: {misses} of {checks} checks missed")
        return MISS, checks
    print(f"PASS at {lanes} lanes: {checks} checks")
    return PASS, checks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", default="", help="simulator command, read with -f FILES --top TOP -G N=V")
    parser.add_argument("--sources", nargs="+", required=True, help="packages, models, RTL and bench in order")
    parser.add_argument("--top", default="table_resets_tb")
    parser.add_argument("--lanes", type=int, nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    args = parser.parse_args()
    started = time.time()

    verdicts = []
    total = 0
    for lanes in args.lanes:
        print(f"table resets at {lanes} lanes")
        try:
            if not args.simulator:
                raise RunError("no simulator given")
            for name in args.sources:
                if not Path(name).is_file():
                    raise RunError(f"missing source {name}")
            text, status, log = run_lanes(args, lanes)
        except (RunError, OSError) as error:
            print(f"ERROR {error}")
            verdicts.append(BROKEN)
            continue
        verdict, checks = judge(lanes, text, status, log)
        verdicts.append(verdict)
        total += checks

    wall = time.time() - started
    lanes = " ".join(str(count) for count in args.lanes)
    if BROKEN in verdicts:
        print(f"BROKEN: the table reset testbench could not run at every lane count ({lanes}), wall {wall:.0f} s")
        return BROKEN
    if MISS in verdicts:
        print(f"FAIL: table reset checks missed at lanes {lanes}, wall {wall:.0f} s")
        return MISS
    print(f"PASS: {total} table reset checks at lanes {lanes}, wall {wall:.0f} s")
    return PASS


if __name__ == "__main__":
    sys.exit(main())
