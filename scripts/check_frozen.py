#!/usr/bin/env python3
"""Holds a folder of frozen release sources to its sha256 list, file by file."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

PASS, MISS, BROKEN = 0, 1, 2
LIST_LINE = re.compile(r"^([0-9a-f]{64}) [ *](\S.*)$")


def read_list(path):
    listed = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        found = LIST_LINE.match(line)
        if not found:
            raise ValueError(f"{path} line {number} is not a sha256sum line: {line!r}")
        name = found.group(2)
        if name.startswith("/") or ".." in Path(name).parts:
            raise ValueError(f"{path} line {number} names a file outside the folder: {name}")
        if name in listed:
            raise ValueError(f"{path} lists {name} twice")
        listed[name] = found.group(1)
    if not listed:
        raise ValueError(f"{path} lists no file")
    return listed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="folder of the frozen sources")
    parser.add_argument("--list", required=True, help="sha256sum list, paths relative to the folder")
    args = parser.parse_args()
    root = Path(args.root)
    try:
        listed = read_list(Path(args.list))
        if not root.is_dir():
            raise ValueError(f"{root} is not a folder")
        present = {str(path.relative_to(root)) for path in root.rglob("*") if not path.is_dir()}
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        print("FIGURE frozen_files_differing unknown")
        return BROKEN

    # Every file under the folder counts, so a file added beside the listed ones fails as well.
    faults = []
    for name, expected in sorted(listed.items()):
        path = root / name
        if name not in present:
            faults.append(f"missing {name}")
        elif path.is_symlink() or not path.is_file():
            faults.append(f"not a plain file {name}")
        elif hashlib.sha256(path.read_bytes()).hexdigest() != expected:
            faults.append(f"changed {name}")
    faults += [f"extra {name}" for name in sorted(present - set(listed))]

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"FIGURE frozen_files_listed {len(listed)}")
    print(f"FIGURE frozen_files_differing {len(faults)}")
    print(f"frozen {root}: " + ("FAIL" if faults else "PASS"))
    return MISS if faults else PASS


if __name__ == "__main__":
    sys.exit(main())
