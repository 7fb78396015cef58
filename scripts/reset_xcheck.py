#!/usr/bin/env python3
"""Runs both resets from an unknown start in a four-state simulator and counts outputs left unknown."""

import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import CheckError, netlist_cells, write_cell_models

PASS, MISS, BROKEN = 0, 1, 2
RUN_TIMEOUT_S = 1200
KIT_CELL = re.compile(r"\b([A-Z][A-Za-z0-9]*_ASAP7_75t_(?:R|L|SL))\b")
RESULT = re.compile(r"^RESULT unknown_bits (\d+) settled_unknown_bits (\d+) value_misses (\d+) samples (\d+) rail_clk_edges (\d+)$", re.M)
FIRST_READ_RESULT = re.compile(r"^RESULT first_read_misses (\d+) table_read_misses (\d+) unknown_cycles (\d+) "
                               r"cycles (\d+) started_unknown (\d+)$", re.M)
TESTBENCH = "tests/reset/reset_x_tb.sv"
FIRST_READ_TESTBENCH = "tests/reset/first_read_tb.sv"


def design_files(design, work, patch):
    """Returns the RTL list, or a patched copy of it under work when a patch is given."""
    files = [Path(name) for name in json.loads(Path(design).read_text())["files"]]
    if not patch:
        return files
    copy = work / "patched"
    shutil.rmtree(copy, ignore_errors=True)
    for name in files:
        (copy / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(name, copy / name)
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(copy), "-i", str(Path(patch).resolve())],
                            capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        raise CheckError(f"patch {patch} does not apply: {result.stderr.strip() or result.stdout.strip()}")
    return [copy / name for name in files]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="four-state simulator command, read with -f FILES --top TOP")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", help="run on this netlist in place of the RTL")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--testbench", help=f"default {TESTBENCH}, or {FIRST_READ_TESTBENCH} with --first-read")
    parser.add_argument("--first-read", action="store_true",
                        help="check the bus response of the first table read after each reset")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if not args.testbench:
        args.testbench = FIRST_READ_TESTBENCH if args.first_read else TESTBENCH
    try:
        return check(args)
    except (CheckError, OSError) as error:
        print(f"ERROR {error}")
        print(f"FIGURE {'bus_first_read_misses' if args.first_read else 'reset_x_outputs'} unknown")
        return BROKEN


def check(args):
    start = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if not shlex.split(args.simulator):
        raise CheckError("no four-state simulator given")

    # SOURCES
    macros = {Path(model).stem for model in args.models}
    if args.netlist:
        sources = [Path(args.netlist)]
        cells, empty = netlist_cells(Path(args.netlist).read_text())
        cells -= macros
    else:
        sources = design_files(args.design, work, args.patch)
        cells, empty = set(), set()
        for source in sources:
            cells |= set(KIT_CELL.findall(source.read_text()))
    write_cell_models(cells, args.lib, work / "cells.v", empty_cells=empty)
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(Path(name).resolve()) for name in
                                   [work / "cells.v", *args.models, *sources, args.testbench]) + "\n")
    print(f"{'netlist ' + args.netlist if args.netlist else 'RTL'}: {len(sources)} files, {len(cells)} kit cells modelled")

    # RUN
    command = shlex.split(args.simulator) + ["-f", str(file_list), "--top", Path(args.testbench).stem,
                                             "--seed", str(args.seed), f"-GLANES={args.lanes}"]
    log = work / "run.log"
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulator timed out after {RUN_TIMEOUT_S} s (log {log})")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith(("UNKNOWN", "MISS", "TRANSFER", "RESULT")):
            print(line)
    if args.first_read:
        return first_read_result(text, result.returncode, log, start)
    found = RESULT.search(text)
    if result.returncode != 0 or not found:
        tail = "\n".join(text.splitlines()[-10:])
        raise CheckError(f"the simulator exited {result.returncode} without a result (log {log}):\n{tail}")

    unknown, settled, misses, samples, _ = (int(value) for value in found.groups())
    if samples == 0:
        raise CheckError("no output sample was taken after the reset acted")
    print(f"run {time.time() - start:.0f} s")
    print(f"FIGURE reset_x_outputs {unknown}")
    print(f"FIGURE reset_x_outputs_settled {settled}")
    print(f"FIGURE reset_value_misses {misses}")
    # The divider's phase is undefined until the first release after power-up, so only
    # outputs still unknown once the reset has ended count as a miss.
    return PASS if settled == 0 and misses == 0 else MISS


def first_read_result(text, returncode, log, start):
    found = FIRST_READ_RESULT.search(text)
    if returncode != 0 or not found:
        tail = "\n".join(text.splitlines()[-10:])
        raise CheckError(f"the simulator exited {returncode} without a result (log {log}):\n{tail}")

    first_read, table_read, unknown, cycles, started_unknown = (int(value) for value in found.groups())
    if cycles == 0:
        raise CheckError("no bus cycle was sampled after the release")
    if not started_unknown:
        raise CheckError("rail_code was known before any clock edge, so the run did not start from X")
    print(f"run {time.time() - start:.0f} s")
    print(f"FIGURE bus_first_read_misses {first_read}")
    print(f"FIGURE bus_table_read_misses {table_read}")
    print(f"FIGURE bus_unknown_response_cycles {unknown}")
    return PASS if first_read == 0 and table_read == 0 and unknown == 0 else MISS


if __name__ == "__main__":
    sys.exit(main())
