#!/usr/bin/env python3
"""Runs the local clock gate testbench and judges its result lines."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

PASS, MISS, BROKEN = 0, 1, 2
RESULT = re.compile(r"^RESULT lanes (\d+) checks (\d+) misses (\d+)$", re.M)
FIGURE = re.compile(r"^FIGURE gates_(checks|misses)_(\w+) (\d+)$", re.M)
# Each kind of check must have run at least once, or the sequence did not reach it.
KINDS = ("run", "run_length", "write", "read", "reset", "flush", "shift", "traffic", "fail", "result", "readback")


class RunError(Exception):
    pass


def command_lines(args, file_list, work):
    """The simulator's own command, or a build and a run for Verilator."""
    if args.verilator:
        build = (work / "obj").resolve()
        compile_line = ["verilator", "--binary", "--timing", "-j", "3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                        "--timescale", "1ns/1ps", "--top-module", args.top, f"-GLANES={args.lanes}",
                        "--Mdir", str(build)] + [f"-D{name}" for name in defines(args)] + ["-f", str(file_list)]
        return [compile_line, [str(build / f"V{args.top}")]]
    return [shlex.split(args.simulator) + [word for name in defines(args) for word in ("-D", name)]
            + ["-f", str(file_list), "--top", args.top, "-G", f"LANES={args.lanes}"]]


def defines(args):
    return ["GATES_REFERENCE"] if args.reference else []


def run(args):
    for name in args.sources:
        if not Path(name).is_file():
            raise RunError(f"missing source {name}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    file_list = (work / "files.f").resolve()
    file_list.write_text("".join(f"{Path(name).resolve()}\n" for name in args.sources))
    log = work / "run.log"
    lines = command_lines(args, file_list, work)
    with open(log, "w") as handle:
        for number, line in enumerate(lines, 1):
            handle.write(" ".join(line) + "\n")
            handle.flush()
            try:
                result = subprocess.run(line, stdout=handle, stderr=subprocess.STDOUT, cwd=work, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise RunError(f"timed out after {args.timeout} s (log {log})")
            except FileNotFoundError:
                raise RunError(f"{line[0]} is not installed")
            # Only the last command runs the testbench, and a build must end in 0.
            if result.returncode not in ((0, 1) if number == len(lines) else (0,)):
                raise RunError(f"{Path(line[0]).name} exited {result.returncode} (log {log})")
    return log.read_text(), result.returncode, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", default="", help="simulator command, read with -f FILES --top TOP -G N=V")
    parser.add_argument("--verilator", action="store_true", help="build and run with Verilator instead")
    parser.add_argument("--sources", nargs="+", required=True, help="packages, models, RTL and bench in order")
    parser.add_argument("--top", default="gates_tb")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--reference", action="store_true",
                        help="the sources hold kettledrum_2_0, run in lockstep with the block")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each command")
    args = parser.parse_args()
    started = time.time()

    try:
        if not args.verilator and not args.simulator:
            raise RunError("no simulator given")
        text, status, log = run(args)
    except (RunError, OSError) as error:
        print(f"ERROR {error}")
        print("BROKEN: the gate testbench could not run")
        return BROKEN

    for line in text.splitlines():
        if line.startswith(("MISS ", "lane ", "TIMEOUT")):
            print(line)
    figures = {(kind, name): int(value) for kind, name, value in FIGURE.findall(text)}
    found = RESULT.findall(text)
    if len(found) != 1 or int(found[0][0]) != args.lanes:
        print(f"BROKEN: no result line for {args.lanes} lanes, simulator exit {status} (log {log})")
        return BROKEN
    checks, misses = int(found[0][1]), int(found[0][2])
    for name in KINDS + ("lockstep",):
        print(f"{name:<11} {figures.get(('checks', name), 0):>9} checks {figures.get(('misses', name), 0):>7} misses")
    kinds = KINDS + (("lockstep",) if args.reference else ())
    unrun = [name for name in kinds if figures.get(("checks", name), 0) == 0]
    wall = time.time() - started
    if misses:
        print(f"FAIL: {misses} of {checks} checks missed at {args.lanes} lanes, wall {wall:.0f} s")
        return MISS
    if unrun or status != 0:
        print(f"BROKEN: no check of {' '.join(unrun) or '-'} ran, simulator exit {status} (log {log})")
        return BROKEN
    print(f"PASS: {checks} checks at {args.lanes} lanes, wall {wall:.0f} s")
    return PASS


if __name__ == "__main__":
    sys.exit(main())
