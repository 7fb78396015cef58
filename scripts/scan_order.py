#!/usr/bin/env python3
"""Follows each scan chain of a stitched layout and holds it to the serpentine order through bands."""

import argparse
import math
import re
import sys
from collections import defaultdict


def fail_input(message):
    print(f"scan_order: ERROR {message}")
    sys.exit(2)


def unescape(name):
    return name.replace("\\", "")


def def_statements(text, section):
    match = re.search(rf"^{section} (\d+) ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        fail_input(f"no {section} section")
    body = match.group(2)
    statements = [s.strip() for s in body.split(";") if s.strip()]
    return int(match.group(1)), statements


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail_input(f"{path}: no UNITS line")
    scale = float(units.group(1))

    count, statements = def_statements(text, "COMPONENTS")
    if count != len(statements):
        fail_input(f"{path}: COMPONENTS declares {count}, holds {len(statements)}")
    location = {}
    for statement in statements:
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if not match:
            if "+ PLACED" in statement or "+ FIXED" in statement:
                fail_input(f"{path}: unparsed component: {statement[:80]}")
            continue
        location[unescape(match.group(1))] = (int(match.group(3)) / scale, int(match.group(4)) / scale)

    count, statements = def_statements(text, "NETS")
    if count != len(statements):
        fail_input(f"{path}: NETS declares {count}, holds {len(statements)}")
    si_of_net = defaultdict(list)   # net -> flops whose SI it drives
    qn_net = {}                     # flop -> its QN net
    port_net = {}                   # port -> net
    for statement in statements:
        head = re.match(r"- (\S+)", statement)
        if not head:
            fail_input(f"{path}: unparsed net: {statement[:80]}")
        net = unescape(head.group(1))
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0]):
            inst = unescape(inst)
            if inst == "PIN":
                port_net[unescape(pin)] = net
            elif pin == "SI":
                si_of_net[net].append(inst)
            elif pin == "QN":
                qn_net[inst] = net

    chains = []
    index = 0
    while f"scan_in[{index}]" in port_net:
        net = port_net[f"scan_in[{index}]"]
        end = port_net.get(f"scan_out[{index}]")
        if end is None:
            fail_input(f"{path}: scan_out[{index}] is not connected")
        flops = []
        while net != end:
            loads = si_of_net.get(net, [])
            if len(loads) != 1:
                fail_input(f"{path}: chain {index} net {net} drives {len(loads)} scan inputs")
            flop = loads[0]
            if flop in flops or flop not in location or flop not in qn_net:
                fail_input(f"{path}: chain {index} cannot be followed at {flop}")
            flops.append(flop)
            net = qn_net[flop]
        chains.append([(flop, *location[flop]) for flop in flops])
        index += 1
    if not chains:
        fail_input(f"{path}: no scan_in port")
    return chains


def read_points(path):
    chains = defaultdict(list)
    for number, line in enumerate(open(path), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 3:
            fail_input(f"{path}:{number}: expected chain, x and y")
        chain = chains[int(fields[0])]
        chain.append((f"flop {len(chain) + 1}", float(fields[1]), float(fields[2])))
    if not chains:
        fail_input(f"{path}: no points")
    return [chains[key] for key in sorted(chains)]


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file")
    source.add_argument("--points", help="lines of chain, x and y in um, in chain order")
    parser.add_argument("--band", type=float, required=True, help="band height in um")
    parser.add_argument("--order", choices=["serpentine", "none"], default="serpentine")
    args = parser.parse_args()

    chains = read_def(args.def_file) if args.def_file else read_points(args.points)

    # CHAINS
    misses = 0
    total_length = 0.0
    total_links = 0
    total_changes = 0
    print(f"{'chain':>5} {'flops':>6} {'bands':>5} {'changes':>7} {'length_um':>10}  result")
    for index, chain in enumerate(chains):
        length = 0.0
        changes = 0
        problem = ""
        bands = [math.floor(y / args.band) for _, _, y in chain]
        for link in range(1, len(chain)):
            _, x0, y0 = chain[link - 1]
            name, x1, y1 = chain[link]
            length += abs(x1 - x0) + abs(y1 - y0)
            if bands[link] != bands[link - 1]:
                changes += 1
            if problem:
                continue
            if bands[link] < bands[link - 1]:
                problem = f"link {link} to {name} goes back from band {bands[link - 1]} to band {bands[link]}"
            elif bands[link] == bands[link - 1]:
                east = bands[link] % 2 == 0
                if (east and x1 < x0) or (not east and x1 > x0):
                    problem = f"link {link} to {name} turns {'west' if east else 'east'} in band {bands[link]}"
        distinct = len(set(bands))
        result = "ok"
        if args.order == "serpentine" and problem:
            result = f"FAIL {problem}"
            misses += 1
        print(f"{index:>5} {len(chain):>6} {distinct:>5} {changes:>7} {length:>10.1f}  {result}")
        total_length += length
        total_links += max(len(chain) - 1, 0)
        total_changes += changes

    print(f"FIGURE scan_chains {len(chains)}")
    print(f"FIGURE scan_links {total_links}")
    print(f"FIGURE scan_band_changes {total_changes}")
    print(f"FIGURE scan_link_length_um {total_length:.1f}")
    if args.order == "serpentine":
        print(f"scan_order: {'FAIL' if misses else 'PASS'} {misses} of {len(chains)} chains out of serpentine order")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
