#!/usr/bin/env python3
"""Compare the clock slew at TT of two layouts of one netlist, as written by flow/clock_slew.tcl."""

import argparse
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def read_slews(path):
    if not path.is_file():
        raise Unreadable(f"no slew file {path}")
    pins = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Unreadable(f"{path}:{number}: expected 6 fields, found {len(fields)}")
        pin, slew, gate, cell, net, driver = fields
        try:
            value = round(float(slew), 3)
        except ValueError:
            raise Unreadable(f"{path}:{number}: slew '{slew}' is not a number")
        pins[pin] = (value, gate, (cell, net, driver))
    if not pins:
        raise Unreadable(f"{path} holds no clock pin")
    return pins


def gates_of(pins, limit):
    gates = {}
    for value, gate, hanging in pins.values():
        if gate == "-":
            continue
        worst, over, _ = gates.get(gate, (0.0, 0, hanging))
        gates[gate] = (max(worst, value), over + (value > limit), hanging)
    return gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, type=Path)
    parser.add_argument("--after", required=True, type=Path)
    parser.add_argument("--limit", required=True, type=float, help="clock slew limit in ps")
    args = parser.parse_args()

    try:
        before = read_slews(args.before)
        after = read_slews(args.after)
    except Unreadable as error:
        print(f"CANNOT RUN {error}")
        return 2
    if set(before) != set(after):
        missing = sorted(set(before) ^ set(after))
        print(f"CANNOT RUN the layouts differ in {len(missing)} register clock pins, first {missing[0]}")
        return 2

    # A gate counts as moved when its cell, its clock net or the cell that drives that net changed.
    # Its worst register may not end above its old worst, and no more of its registers may be over
    # the limit than before.
    failed = False
    old_gates = gates_of(before, args.limit)
    new_gates = gates_of(after, args.limit)
    print(f"{'gate':62} {'before':>8} {'over':>5} {'after':>8} {'over':>5}  verdict")
    for gate in sorted(new_gates):
        worst, over, hanging = new_gates[gate]
        if gate not in old_gates:
            print(f"FAIL gate {gate} drives no register before")
            failed = True
            continue
        old_worst, old_over, old_hanging = old_gates[gate]
        if hanging == old_hanging:
            continue
        refused = worst > old_worst or over > old_over
        failed |= refused
        verdict = "REFUSED" if refused else "kept"
        print(f"{gate:62} {old_worst:8.3f} {old_over:5d} {worst:8.3f} {over:5d}  {verdict}")
        if refused:
            print(f"REFUSED {gate}")

    # The figures that sign-off reports: the worst pin and the count over the limit.
    old_worst = max(value for value, _, _ in before.values())
    new_worst = max(value for value, _, _ in after.values())
    old_over = sum(value > args.limit for value, _, _ in before.values())
    new_over = sum(value > args.limit for value, _, _ in after.values())
    print(f"worst clock slew {old_worst:.3f} ps at {old_over} pins over {args.limit:g} ps before, "
          f"{new_worst:.3f} ps at {new_over} pins after, of {len(after)} pins")
    print(f"FIGURE clock_slew_before_ps {old_worst:.3f}")
    print(f"FIGURE clock_slew_after_ps {new_worst:.3f}")
    print(f"FIGURE clock_slew_pins_over_before {old_over}")
    print(f"FIGURE clock_slew_pins_over_after {new_over}")
    if new_worst > old_worst or new_over > old_over:
        print("FAIL the worst clock slew or the count of pins over the limit rose")
        failed = True
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
