#!/usr/bin/env python3
"""Bad input of the scan-mode hold check: a copy of a routed netlist without the hold.

Every gate that scan_mode reaches through buffers and inverters, and whose output reaches only
macro pins (no flop, clock gate or clock pin), takes that input from the constant it sees while
scan_mode is low. The macros' enables then follow the scan load as they would without the hold
terms in cal_ram and lookahead_ram. The clock multiplexers, which reach clock pins, stay as they are.
"""

import argparse
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_shift import PASS_THROUGH, instances  # noqa: E402

MACRO_CELLS = ("fakeram", "fakeregfile")
OUTPUT_PINS = ("Y", "CON", "SN")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()
    text = Path(args.netlist).read_text()
    cells = list(instances(text))
    loads = defaultdict(list)
    for match, cell, name, pins in cells:
        for pin, net in pins.items():
            loads[net.strip()].append((match, cell, name.strip(), pin, pins))

    def reach(net):
        """What a net's forward cone ends on: macro pins, sequential or clock pins, or ports."""
        found, visited, front = set(), {net}, [net]
        while front:
            current = front.pop()
            if not loads.get(current):
                found.add("port")
            for _, cell, _, pin, pins in loads.get(current, []):
                if cell.startswith(MACRO_CELLS):
                    found.add("macro")
                elif not any(out in pins for out in OUTPUT_PINS):
                    found.add("sequential")
                else:
                    for out in OUTPUT_PINS:
                        following = pins.get(out, "").strip()
                        if following and following not in visited:
                            visited.add(following)
                            front.append(following)
        return found

    def reached(cell, name, pin, found):
        print(f"scan_mode load {cell} {name} {pin}: reaches {' '.join(sorted(found))}")
        return found == {"macro"}

    # Gates on the scan_mode tree, with the level each input sees while scan_mode is low.
    edits, front, seen = [], [("scan_mode", 0)], set()
    while front:
        net, inverted = front.pop()
        for match, cell, name, pin, pins in loads.get(net, []):
            if PASS_THROUGH.match(cell) and pin == "A" and "Y" in pins:
                out = pins["Y"].strip()
                if out not in seen:
                    seen.add(out)
                    front.append((out, inverted ^ cell.startswith(("INV", "CKINV"))))
            elif pin not in OUTPUT_PINS and "Y" in pins and reached(cell, name, pin, reach(pins["Y"].strip())):
                edits.append((match, name, pin, net, inverted))
    if not edits:
        print("no hold gate found on the scan_mode tree")
        return 2

    by_instance = {}
    for match, name, pin, net, level in edits:
        by_instance.setdefault(match.start(), (match, name, []))[2].append((pin, net, level))
    pieces, position = [], 0
    for start in sorted(by_instance):
        match, name, pins = by_instance[start]
        body = match.group(0)
        for pin, net, level in pins:
            old = f".{pin}({net})"
            if old not in body:
                print(f"pin {pin} of {name} is not written as {old}")
                return 2
            body = body.replace(old, f".{pin}(1'b{level})", 1)
            print(f"hold cut: {name} {pin} {net} -> 1'b{level}")
        pieces += [text[position:match.start()], body]
        position = match.end()
    pieces.append(text[position:])
    Path(args.out).write_text("".join(pieces))
    print(f"{len(edits)} hold inputs tied to their scan_mode-low level")
    return 0


if __name__ == "__main__":
    sys.exit(main())
