#!/usr/bin/env python3
"""Counts the flops of each lane's first decision-wait register in a gate-level netlist."""

import argparse
import re
import sys
from pathlib import Path

PASS, FAULT, BROKEN = 0, 1, 2
WIDTH = 46
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
WAIT_WORD = re.compile(r"^gen_lane\[(\d+)\][./]u_lane[./]u_lookahead[./]wait_word\[(\d+)\](?:\$\S*)?$")


def plain(name):
    """The instance name without Verilog's escape and without DEF's escapes of brackets."""
    return name.lstrip("\\").replace("\\[", "[").replace("\\]", "]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--flop-cells", default=r"^S?DFF|^SDF", help="pattern of the kit's flop cell names")
    args = parser.parse_args()

    path = Path(args.netlist)
    if not path.is_file():
        print(f"ERROR no netlist {path}")
        return BROKEN
    text = path.read_text()
    if not re.search(r"^\s*module\s+\S+", text, re.M):
        print(f"ERROR no module in {path}")
        return BROKEN
    flop_cell = re.compile(args.flop_cells)
    flops = 0
    bits = {}
    for cell, name in INSTANCE.findall(text):
        if not flop_cell.search(cell):
            continue
        flops += 1
        found = WAIT_WORD.match(plain(name))
        if found:
            bits.setdefault(int(found.group(1)), []).append(int(found.group(2)))
    if flops == 0:
        print(f"ERROR no flop cell matches {args.flop_cells} in {path}")
        return BROKEN

    faults = 0
    for lane in sorted(set(range(args.lanes)) | set(bits)):
        taken = sorted(bits.get(lane, []))
        missing = sorted(set(range(WIDTH)) - set(taken))
        extra = sorted({bit for bit in taken if bit >= WIDTH or taken.count(bit) > 1})
        good = lane < args.lanes and not missing and not extra and len(taken) == WIDTH
        print(f"{'PASS' if good else 'FAIL'} lane {lane}: {len(taken)} flops in wait_word"
              + (f", missing bits {missing}" if missing else "") + (f", extra or doubled bits {extra}" if extra else "")
              + ("" if lane < args.lanes else f", lane beyond {args.lanes} lanes"))
        print(f"FIGURE wait_word_flops_lane{lane} {len(taken)}")
        faults += not good
    print(f"{path}: {flops} flops, {sum(len(b) for b in bits.values())} of them in wait_word")
    if faults:
        print(f"FAIL: {faults} lanes without exactly {WIDTH} wait_word flops")
        return FAULT
    print(f"PASS: {args.lanes} lanes with {WIDTH} wait_word flops each")
    return PASS


if __name__ == "__main__":
    sys.exit(main())
