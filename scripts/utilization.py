#!/usr/bin/env python3
"""Starting utilization of a floorplan and the height of its calibration columns, held to the project's targets."""

import argparse
import sys

from layout_files import ReadError, number_setting, read_config, read_def, read_lefs

TARGET_UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.01


def measure(layout, macros, lanes, cal_macro):
    unit = layout["units"]
    x_low, y_low, x_high, y_high = layout["core"]
    core_area = (x_high - x_low) * (y_high - y_low) / unit ** 2
    cell_area = macro_area = 0.0
    cal_count = 0
    for name, component in layout["components"].items():
        master = macros.get(component["master"])
        if master is None:
            raise ReadError(f"no LEF macro for {name} ({component['master']})")
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            macro_area += width * height
            cal_count += component["master"] == cal_macro
        elif master["class"] == "CORE":
            cell_area += width * height
    if cal_count == 0:
        raise ReadError(f"the layout has no {cal_macro} macro")

    # COLUMN
    # Every band column holds one calibration macro of each lane, stacked over the full core height.
    cal_height = round(macros[cal_macro]["size"][1] * unit)
    core_height = y_high - y_low
    return {
        "cell_area_um2": cell_area,
        "macro_area_um2": macro_area,
        "core_area_um2": core_area,
        "utilization": (cell_area + macro_area) / core_area,
        "core_height_um": core_height / unit,
        "stripe_height_um": core_height / unit / lanes,
        "cal_macro_height_um": cal_height / unit,
        "column_height_um": lanes * cal_height / unit,
        "column_slack_um": (core_height - lanes * cal_height) / unit,
    }


def column_line(figures):
    return (f"core height {figures['core_height_um']:.3f} um, stripe {figures['stripe_height_um']:.3f} um, "
            f"column slack {figures['column_slack_um']:.3f} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="layout after scan replacement")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lanes", type=int)
    args = parser.parse_args()

    try:
        settings = read_config(args.config)
        lanes = args.lanes or int(number_setting(settings, "LANES"))
        cal_macro = settings["CAL_MACRO"]
        utilization_setting = number_setting(settings, "CORE_UTILIZATION")
        layout = read_def(args.def_file, nets=False)
        layout["core"] = core_extent(layout)
        figures = measure(layout, read_lefs(args.lef), lanes, cal_macro)
    except (OSError, ReadError, ValueError, KeyError) as error:
        print(f"FAIL utilization: cannot run: {error}")
        return 2

    misses = []
    if abs(utilization_setting - TARGET_UTILIZATION) > 1e-9:
        misses.append(f"CORE_UTILIZATION is {utilization_setting}, the target is {TARGET_UTILIZATION}")
    if abs(figures["utilization"] - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        misses.append(f"starting utilization {figures['utilization']:.4f} is not within "
                      f"{UTILIZATION_TOLERANCE} of {TARGET_UTILIZATION}")
    if figures["column_slack_um"] < 0:
        misses.append(f"core height {figures['core_height_um']:.3f} um cannot hold a column of {lanes} "
                      f"{cal_macro} macros of {figures['cal_macro_height_um']:.2f} um")

    print(f"lanes {lanes}")
    for name, value in figures.items():
        print(f"{name} {value:.4f}")
    print(column_line(figures))
    for miss in misses:
        print(f"FAIL {miss}")
    print("utilization: " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


def core_extent(layout):
    rows = layout["rows"]
    if not rows:
        raise ReadError("the layout has no rows")
    ys = sorted({row["y"] for row in rows})
    if len(ys) < 2:
        raise ReadError("the layout has a single row")
    row_height = ys[1] - ys[0]
    return (min(row["x"] for row in rows),
            ys[0],
            max(row["x"] + row["count"] * row["step"] for row in rows),
            ys[-1] + row_height)


if __name__ == "__main__":
    sys.exit(main())
