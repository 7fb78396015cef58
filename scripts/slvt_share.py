#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or a layout."""

import argparse
import re
import sys

from layout_files import ReadError, number_setting, read_config, read_def

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)


def masters_of_netlist(path):
    with open(path) as handle:
        text = handle.read()
    return [master for master, _ in INSTANCE.findall(text) if master not in ("module", "input", "output", "wire")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file")
    source.add_argument("--netlist")
    args = parser.parse_args()

    try:
        limit = number_setting(read_config(args.config), "SLVT_MAX_SHARE")
        if args.def_file:
            masters = [entry["master"] for entry in read_def(args.def_file, nets=False)["components"].values()]
        else:
            masters = masters_of_netlist(args.netlist)
    except (OSError, ReadError) as error:
        print(f"FAIL slvt_share: cannot run: {error}")
        return 2

    counts = {"SL": 0, "other": 0}
    for master in masters:
        flavour = FLAVOUR.search(master)
        if flavour is None or PHYSICAL.match(master):
            continue
        counts["SL" if flavour.group(1) == "SL" else "other"] += 1
    total = counts["SL"] + counts["other"]
    if total == 0:
        print("FAIL slvt_share: no standard cells found")
        return 2

    share = counts["SL"] / total
    print(f"standard_cells {total}")
    print(f"slvt_cells {counts['SL']}")
    print(f"slvt_share {share:.4f}")
    print(f"slvt_limit {limit:.4f}")
    verdict = share <= limit
    print("slvt_share: " + ("PASS" if verdict else "FAIL"))
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
