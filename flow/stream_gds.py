import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cell libraries")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # READ DEF
    # LEF macros are read as empty cells, so every cell must take its layout from a GDS file.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    used = set(top.called_cells())

    # MERGE CELLS
    for path in args.cells:
        layout.read(path)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    passed = []
    for index in used:
        cell = layout.cell(index)
        if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
            if allowed and allowed.fullmatch(cell.name):
                passed.append(cell.name)
            else:
                empty.append(cell.name)
    for name in sorted(passed):
        print(f"left empty: {name}")
    if empty:
        for name in sorted(empty):
            print(f"no layout: {name}", file=sys.stderr)
        sys.exit(1)

    # WRITE
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"top {top.name}, {len(used)} cells under it, {len(passed)} left empty")


if __name__ == "__main__":
    main()
