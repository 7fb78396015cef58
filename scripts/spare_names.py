#!/usr/bin/env python3
"""Gives each used spare flop the instance name of the register whose function it holds."""

import argparse
import re
import sys
from pathlib import Path


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def instance_pattern(name):
    return re.compile(r"^(\s+[A-Za-z_][A-Za-z0-9_]*\s+)" + re.escape(escaped(name).rstrip()) + r"(\s*\()", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spare-list", required=True, help="spare cell report of a metal-only change")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used = []
    for line in Path(args.spare_list).read_text().splitlines():
        fields = line.split()
        if len(fields) < 3 or fields[2] not in ("free", "used"):
            print(f"ERROR unparsed spare list line: {line}")
            return 2
        if fields[2] == "used":
            if len(fields) != 4:
                print(f"ERROR a used spare names no register: {line}")
                return 2
            used.append((fields[0], fields[3]))
    if not used:
        print(f"ERROR {args.spare_list} lists no used spare")
        return 2

    # The two instances swap names, so the old register keeps an instance of its own.
    text = Path(args.netlist).read_text()
    for index, (spare, register) in enumerate(used):
        placeholder = f"spare_swap_{index}"
        for name in (spare, register):
            count = len(instance_pattern(name).findall(text))
            if count != 1:
                print(f"ERROR {count} instances named {name} in {args.netlist}")
                return 2
        text = instance_pattern(spare).sub(lambda match: match.group(1) + placeholder + match.group(2), text)
        text = instance_pattern(register).sub(lambda match: match.group(1) + escaped(spare).rstrip() + match.group(2), text)
        text = instance_pattern(placeholder).sub(lambda match: match.group(1) + escaped(register) + match.group(2), text)
        print(f"renamed {spare} to {register}, and {register} to {spare}")
    Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
