import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = "kind instance pin setup_ps setup_startpoint levels buffers hold_ps hold_startpoint drives".split()
CLASSES = {
    "addr_in": "cal addr",
    "ce_in": "cal ce",
    "we_in": "cal we",
    "wd_in": "cal wd",
    "waddr_in": "la waddr",
    "wen_in": "la wen",
    "wdata_in": "la wdata",
    "raddr_in": "la raddr",
    "ren_in": "la ren",
    "wmask_in": "la wmask",
}
CLASS_ORDER = list(CLASSES.values())
SLACK = re.compile(r"-?\d+\.\d+")
LANE = re.compile(r"gen_lane\[(\d+)\]")


class CannotRun(Exception):
    pass


def pin_class(pin):
    base = pin.split("[")[0]
    if base not in CLASSES:
        raise ValueError(f"unknown macro pin {pin}")
    return CLASSES[base]


def slack_value(text, allow_missing):
    if text == "none" or (allow_missing and text == "-"):
        return None
    if not SLACK.fullmatch(text):
        raise ValueError(f"bad slack {text}")
    return float(text)


def read_table(path):
    """Setup and hold slacks by (macro, class), of the macro pins and of the registers that drive them."""
    if not path.is_file():
        raise CannotRun(f"missing file {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise CannotRun(f"{path}:1: not a macro pin slack table")
    if len(lines) < 2 or not re.fullmatch(r"end\t\d+", lines[-1]) or int(lines[-1].split("\t")[1]) != len(lines) - 2:
        raise CannotRun(f"{path} is cut short")

    pins = defaultdict(lambda: {"setup": [], "hold": [], "timed": False})
    registers = defaultdict(lambda: {"setup": [], "hold": []})
    hold_run = None
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER):
                raise ValueError(f"{len(fields)} fields")
            kind, instance, pin, setup, setup_start, levels, buffers, hold, hold_start, drives = fields
            setup = slack_value(setup, False)
            hold = slack_value(hold, True)
            if hold_run is None:
                hold_run = fields[7] != "-"
            elif hold_run != (fields[7] != "-"):
                raise ValueError("hold is given on some lines only")
            if setup is not None and not (levels.isdigit() and buffers.isdigit()):
                raise ValueError("bad level count")
            if kind == "pin":
                if drives != "-":
                    raise ValueError("a macro pin drives nothing")
                figures = pins[(instance, pin_class(pin))]
                figures["timed"] = figures["timed"] or setup is not None
                targets = [figures]
            elif kind == "register":
                if pin != "D":
                    raise ValueError(f"register pin {pin}")
                targets = []
                for target in drives.split(","):
                    macro, _, macro_pin = target.rpartition("/")
                    if not macro:
                        raise ValueError(f"bad macro pin {target}")
                    targets.append(registers[(macro, pin_class(macro_pin))])
            else:
                raise ValueError(f"unknown kind {kind}")
        except ValueError as problem:
            raise CannotRun(f"{path}:{number}: {problem}: {line[:160]}")
        for figures in targets:
            if setup is not None:
                figures["setup"].append((setup, instance, pin))
            if hold is not None:
                figures["hold"].append((hold, instance, pin))
    if not pins:
        raise CannotRun(f"{path} holds no macro pins")
    return pins, registers


def lane_of(macro):
    found = LANE.search(macro)
    return int(found.group(1)) if found else -1


def worst(entries):
    return min(entries)[0] if entries else None


def text(value):
    return "-" if value is None else f"{value:.1f}"


def difference(old, new):
    return "-" if old is None or new is None else f"{new - old:+.1f}"


def table(title, old, new, by_macro):
    groups = defaultdict(lambda: ({"setup": [], "hold": []}, {"setup": [], "hold": []}))
    for side, figures in enumerate((old, new)):
        for (macro, class_name), values in figures.items():
            key = (CLASS_ORDER.index(class_name), macro if by_macro else lane_of(macro))
            for check in ("setup", "hold"):
                groups[key][side][check].extend(values[check])

    name_width = max([len(macro) for macro, _ in old] + [len(macro) for macro, _ in new]) if by_macro else 4
    columns = ["class", "macro" if by_macro else "lane", "setup old", "new", "diff", "hold old", "new", "diff"]
    widths = [9, name_width, 9, 7, 7, 8, 7, 7]
    print(title)
    print("  ".join(f"{column:<{width}}" if at < 2 else f"{column:>{width}}"
                    for at, (column, width) in enumerate(zip(columns, widths))))
    for (class_index, place), (before, after) in sorted(groups.items()):
        if not any(before.values()) and not any(after.values()):
            continue
        cells = [CLASS_ORDER[class_index], str(place) if by_macro or place >= 0 else "top"]
        for check in ("setup", "hold"):
            old_value, new_value = worst(before[check]), worst(after[check])
            cells += [text(old_value), text(new_value), difference(old_value, new_value)]
        print("  ".join(f"{cell:<{width}}" if at < 2 else f"{cell:>{width}}"
                        for at, (cell, width) in enumerate(zip(cells, widths))))
    print()


def main():
    parser = argparse.ArgumentParser(description="Macro pin and driving register slacks of two layouts, by pin class and lane")
    parser.add_argument("old", type=Path)
    parser.add_argument("new", type=Path)
    parser.add_argument("--by-macro", action="store_true", help="one row a macro instead of a lane")
    args = parser.parse_args()

    try:
        old_pins, old_registers = read_table(args.old)
        new_pins, new_registers = read_table(args.new)
    except CannotRun as problem:
        print(f"macro pin compare cannot run: {problem}")
        print("MACRO PIN COMPARE ERROR")
        return 2

    print(f"old {args.old}")
    print(f"new {args.new}")
    print("slacks in ps, worst of each group\n")
    table("MACRO PINS", old_pins, new_pins, args.by_macro)
    table("DRIVING REGISTERS (D)", old_registers, new_registers, args.by_macro)

    failures = []
    negative = {"pin": set(), "register": set()}
    for kind, figures in (("pin", new_pins), ("register", new_registers)):
        for values in figures.values():
            for check in ("setup", "hold"):
                for slack, instance, pin in values[check]:
                    if slack < 0 and (instance, pin, check) not in negative[kind]:
                        negative[kind].add((instance, pin, check))
                        failures.append(f"FAIL {kind} {instance}/{pin} {check} slack {slack:.1f}")
    # A pin that had a timed path in the old layout and has none now has lost its check, which no
    # slack would show.
    lost = sorted(key for key, values in old_pins.items()
                  if values["timed"] and key in new_pins and not new_pins[key]["timed"])
    failures += [f"FAIL {macro} {class_name} pins are no longer timed" for macro, class_name in lost]

    print(f"FIGURE macro_pin_negative_slack {len(negative['pin'])}")
    print(f"FIGURE macro_register_negative_slack {len(negative['register'])}")
    print(f"FIGURE macro_pin_classes_untimed {len(lost)}")
    for line in failures[:40]:
        print(line)
    if len(failures) > 40:
        print(f"... {len(failures) - 40} more")
    print("MACRO PIN COMPARE FAIL" if failures else "MACRO PIN COMPARE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
