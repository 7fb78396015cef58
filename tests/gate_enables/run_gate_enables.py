#!/usr/bin/env python3
"""Runs the gate enable testbench at each lane count and judges its result lines."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

PASS, MISS, BROKEN = 0, 1, 2
RESULT = re.compile(r"^RESULT lanes (\d+) gates (\d+) changes (\d+) misses (\d+)$", re.M)
FIGURE = re.compile(r"^FIGURE gate_enables_(\w+) (\d+)$", re.M)
GATE = re.compile(r"^GATE (\S+) (\d+) enable changes, (\d+) with its clock held$", re.M)
# The sweep must have put core resets into a run and into cycles with a high tick, and asserted
# hresetn, or it proves nothing about the clk_sm gate.
NEEDED = ("core_resets", "tick_resets", "run_resets", "bus_resets")
LISTED = 10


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
        if line.startswith(("MISS ", "LIST ", "TIMEOUT")) and listed < LISTED:
            print(f"  {line}")
            listed += 1
    found = RESULT.findall(text)
    if len(found) != 1 or int(found[0][0]) != lanes:
        print(f"BROKEN at {lanes} lanes: no result line, simulator exit {status} (log {log})")
        return BROKEN
    figures = {name: int(value) for name, value in FIGURE.findall(text)}
    gates = GATE.findall(text)
    quiet = [name for name, changes, _ in gates if int(changes) == 0]
    held = sorted({re.sub(r"gen_lane\[\d+\]", "gen_lane[*]", name) for name, _, count in gates if int(count)})
    print(f"  gates watched {figures.get('gates', 0)}, enable changes {figures.get('changes', 0)}, "
          f"of them {figures.get('held', 0)} at a core clock edge with the gate's own clock held low")
    print(f"  resets applied: rst_core_n {figures.get('core_resets', 0)} (in a run {figures.get('run_resets', 0)}, "
          f"tick high {figures.get('tick_resets', 0)}), hresetn {figures.get('bus_resets', 0)}")
    for name in held:
        print(f"  held: {name.replace('gate_enables_tb.', '').replace('.u_gate_watch', '')}")
    problems = []
    if not gates or len(gates) != figures.get("gates", -1):
        problems.append(f"{len(gates)} gate lines for {figures.get('gates', 0)} gates")
    if figures.get("list_misses", 1):
        problems.append(f"{figures.get('list_misses', 'no')} gate list misses")
    if quiet:
        problems.append(f"{len(quiet)} gates whose enable never changed, {quiet[0]} first")
    problems += [f"no {name.replace('_', ' ')}" for name in NEEDED if figures.get(name, 0) == 0]
    if figures.get("bus_misses", 0):
        problems.append(f"{figures['bus_misses']} refused or unanswered bus transfers")
    if status != 0:
        problems.append(f"simulator exit {status}")
    if problems:
        print(f"BROKEN at {lanes} lanes: {'; '.join(problems)} (log {log})")
        return BROKEN
    if figures.get("misses", 0):
        print(f"FAIL at {lanes} lanes: {figures['misses']} enable changes off the gate's clock edges")
        return MISS
    print(f"PASS at {lanes} lanes: {figures['gates']} gates, {figures['changes']} enable changes, each at a clock edge")
    return PASS


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", default="", help="simulator command, read with -f FILES --top TOP -G N=V")
    parser.add_argument("--sources", nargs="+", required=True, help="packages, models, RTL and bench in order")
    parser.add_argument("--top", default="gate_enables_tb")
    parser.add_argument("--lanes", type=int, nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    args = parser.parse_args()
    started = time.time()

    verdicts = []
    for lanes in args.lanes:
        print(f"gate enables at {lanes} lanes")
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
        verdicts.append(judge(lanes, text, status, log))

    wall = time.time() - started
    lanes = " ".join(str(count) for count in args.lanes)
    if BROKEN in verdicts:
        print(f"BROKEN: the gate enable testbench could not run at every lane count ({lanes}), wall {wall:.0f} s")
        return BROKEN
    if MISS in verdicts:
        print(f"FAIL: gate enables changed off their clock edges at lanes {lanes}, wall {wall:.0f} s")
        return MISS
    print(f"PASS: gate enables at lanes {lanes}, wall {wall:.0f} s")
    return PASS


if __name__ == "__main__":
    sys.exit(main())
