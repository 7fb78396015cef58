#!/usr/bin/env python3
"""Copies the five-lane sources and turns the copy into a derivative with its own top name and lane count."""

import argparse
import json
import re
import shutil
import sys
from pathlib import Path

FIVE_LANE_TOP = "kettledrum"
BENCH_FOLDERS = ("tests/reset", "tests/scan")


class CopyError(Exception):
    pass


def replace_once(path, pattern, replacement):
    """Replaces the one match of pattern in the file, and stops on none or several."""
    text = path.read_text()
    new_text, count = re.subn(pattern, replacement, text, flags=re.M)
    if count != 1:
        raise CopyError(f"{path}: {count} matches of {pattern!r}, expected exactly one")
    path.write_text(new_text)


def derive(copy, top, lanes):
    lane_value = rf"\g<1>{lanes}"
    instance = rf"^(\s*){FIVE_LANE_TOP}(\s+dut\s*\()"

    # TOP LEVEL
    old_top = copy / f"rtl/{FIVE_LANE_TOP}.sv"
    new_top = copy / f"rtl/{top}.sv"
    if not old_top.is_file():
        raise CopyError(f"{old_top} is missing")
    replace_once(old_top, rf"^module {FIVE_LANE_TOP}\b", f"module {top}")
    replace_once(old_top, r"^(\s*parameter\s+int\s+LANES\s*=\s*)\d+", lane_value)
    old_top.rename(new_top)

    # TESTBENCHES
    replace_once(copy / "tb/kettledrum_ref_pkg.sv", r"^(\s*localparam\s+int\s+LANES\s*=\s*)\d+", lane_value)
    replace_once(copy / "tb/kettledrum_tb.sv", instance, rf"\g<1>{top}\g<2>")
    for folder in BENCH_FOLDERS:
        benches = sorted((copy / folder).glob("*.sv"))
        if not benches:
            raise CopyError(f"{copy / folder} holds no testbench")
        for bench in benches:
            replace_once(bench, r"^(\s*parameter\s+int\s+LANES\s*=\s*)\d+", lane_value)
            replace_once(bench, instance, rf"\g<1>{top}\g<2>")

    # DESIGN FILE
    design = copy / "design.json"
    replace_once(design, rf'^(\s*"top":\s*"){FIVE_LANE_TOP}"', rf'\g<1>{top}"')
    replace_once(design, rf'^(\s*)"rtl/{FIVE_LANE_TOP}\.sv"', rf'\g<1>"rtl/{top}.sv"')
    json.loads(design.read_text())

    # LEFTOVERS
    # A testbench added later with its own five-lane instance or lane count would escape the
    # replacements above, so any that is left stops the copy. The lane counts of the RTL below the
    # top are defaults that the top overrides, and stay.
    leftovers = []
    for source in sorted(copy.rglob("*.sv")):
        text = source.read_text()
        for found in re.finditer(rf"^\s*(module\s+{FIVE_LANE_TOP}\b|{FIVE_LANE_TOP}\s+(#\s*\(|\w+\s*\())", text, re.M):
            leftovers.append(f"{source}: {found.group(0).strip()}")
        if source.relative_to(copy).parts[0] == "rtl":
            continue
        for found in re.finditer(r"^\s*(local)?param(eter)?\s+int\s+LANES\s*=\s*(\d+)", text, re.M):
            if int(found.group(3)) != lanes:
                leftovers.append(f"{source}: {found.group(0).strip()}")
    if leftovers:
        raise CopyError("five-lane names or lane counts left in the copy:\n  " + "\n  ".join(leftovers))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="name of the derivative's top module")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--source", default=".", help="folder that holds the five-lane sources")
    parser.add_argument("--out", required=True, help="folder of the copy, which must not exist yet")
    parser.add_argument("items", nargs="+", help="files and folders to copy, relative to --source")
    args = parser.parse_args()
    source = Path(args.source)
    copy = Path(args.out)
    try:
        if copy.exists():
            raise CopyError(f"{copy} exists already")
        for item in args.items:
            origin = source / item
            if origin.is_dir():
                shutil.copytree(origin, copy / item)
            elif origin.is_file():
                (copy / item).parent.mkdir(parents=True, exist_ok=True)
                shutil.copy(origin, copy / item)
            else:
                raise CopyError(f"{origin} is missing")
        derive(copy, args.top, args.lanes)
    except (CopyError, OSError, ValueError, KeyError) as error:
        print(f"derivative copy refused: {error}", file=sys.stderr)
        return 1
    print(f"derivative copy {copy}: top {args.top}, LANES = {args.lanes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
