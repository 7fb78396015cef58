#!/usr/bin/env python3
"""Trace OpenROAD's DRC markers in the GDS, in check windows and at seeded faults."""
import argparse
import collections
import os
import re
import sys

from openroad_drc import CannotRead, group_places, layer_key, marker_nets, place_box, read_report

METAL = re.compile(r"^M[0-9]+$")


# KLAYOUT
def read_layer_map(lyt):
    """GDS layer and datatype of each name in the technology's layer map."""
    with open(lyt) as handle:
        text = handle.read()
    entries = dict(re.findall(r"'([A-Za-z0-9.]+) : ([0-9]+/[0-9]+)'", text))
    if not entries:
        raise CannotRead(f"no layer map in {lyt}")
    return {name: tuple(int(part) for part in value.split("/")) for name, value in entries.items()}


def read_metal_rules(tech_lef):
    """Minimum width, spacing and corner spacing of each metal layer, in um."""
    rules = {}
    layer = None
    corner = False
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1] if METAL.match(words[1]) else None
            elif layer and len(words) == 3 and words[0] in ("WIDTH", "SPACING") and words[2] == ";":
                rules.setdefault(layer, {}).setdefault(words[0].lower(), float(words[1]))
            elif words[:1] == ["END"]:
                layer = None
            if layer and "LEF58_CORNERSPACING" in words:
                corner = True
            if layer and corner and "SPACING" in words and words.index("SPACING") + 1 < len(words):
                rules.setdefault(layer, {})["corner"] = float(words[words.index("SPACING") + 1])
                corner = False
    return rules


def gds_check(args):
    import klayout.db as db

    markers = read_report(args.report)
    layer_map = read_layer_map(args.lyt)
    rules = read_metal_rules(args.tech_lef)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    nm = round(1e-3 / layout.dbu)
    halo = round(args.halo * 1000) * nm
    context = round(args.context * 1000) * nm
    print(f"GDS {args.gds}: top {top.name}, dbu {layout.dbu} um, {len(markers)} markers")

    # FAULTS NEAR MARKERS
    # Shapes are taken from a wider context than the checked halo, so that the cut edges of the context
    # lie well outside the halo and raise no fault of their own. The corner check takes only edge pairs
    # that do not overlap in projection, measured as the larger of the x and y gaps, as the checker does.
    by_layer = collections.defaultdict(list)
    for marker in markers:
        by_layer[marker["layer"]].append(marker)
    faults = 0
    pieces = collections.Counter()
    print(f"{'layer':<6} {'width':>6} {'space':>6} {'corner':>6} {'markers':>8} {'width faults':>13} "
          f"{'space faults':>13} {'corner faults':>14}")
    for name in sorted(by_layer, key=layer_key):
        if name not in rules or "corner" not in rules[name] or name not in layer_map:
            raise CannotRead(f"no rule or GDS layer for {name}")
        indexes = [layout.find_layer(*layer_map[key]) for key in (name, f"{name}.PIN") if key in layer_map]
        indexes = [index for index in indexes if index is not None]
        boxes = [db.Box(round(m["box"][0] * 1000) * nm, round(m["box"][1] * 1000) * nm,
                        round(m["box"][2] * 1000) * nm, round(m["box"][3] * 1000) * nm) for m in by_layer[name]]
        near = db.Region([box.enlarged(halo, halo) for box in boxes]).merged()
        area = db.Region([box.enlarged(context, context) for box in boxes]).merged()
        metal = db.Region()
        for index in indexes:
            metal += db.Region(db.RecursiveShapeIterator(layout, top, index, area, False))
        metal = (metal & area).merged()
        width, space, corner = (round(rules[name][key] * 1000) * nm for key in ("width", "spacing", "corner"))
        narrow = metal.width_check(width).interacting(near)
        close = metal.space_check(space).interacting(near)
        corners = metal.space_check(corner, False, db.Metrics.Square, None, None, 1).interacting(near)
        faults += narrow.count() + close.count() + corners.count()
        print(f"{name:<6} {rules[name]['width']:>6.3f} {rules[name]['spacing']:>6.3f} {rules[name]['corner']:>6.3f} "
              f"{len(boxes):>8} {narrow.count():>13} {close.count():>13} {corners.count():>14}")
        for pair in list(narrow.each()) + list(close.each()) + list(corners.each()):
            box = pair.bbox()
            print(f"  fault on {name} at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) - "
                  f"({box.right * layout.dbu:.3f}, {box.top * layout.dbu:.3f}), {pair.distance() * layout.dbu * 1000:.1f} nm")

        # A marker that names one net and whose box touches a single piece of merged metal sees a gap or
        # a line end inside metal that the GDS holds whole.
        for marker, box in zip(by_layer[name], boxes):
            count = metal.interacting(db.Region(box.enlarged(nm, nm))).count()
            single = len(marker_nets(marker)) == 1 and all(kind == "net" for kind, _ in marker["sources"])
            pieces[marker["class"], "one net" if single else "two sources", min(count, 2)] += 1
    print(f"FIGURE drc_gds_faults_near_markers {faults}")

    print("pieces of GDS metal that a marker box touches:")
    print(f"  {'class':<24} {'sources':<12} {'one piece':>10} {'two or more':>12}")
    for kind, sources in sorted({key[:2] for key in pieces}):
        print(f"  {kind:<24} {sources:<12} {pieces[kind, sources, 1]:>10} {pieces[kind, sources, 2]:>12}")
    one_piece = sum(count for key, count in pieces.items() if key[1] == "one net" and key[2] == 1)
    print(f"FIGURE drc_single_net_in_one_piece {one_piece}")
    return 0


# TILE LINES
def tile_lines(args):
    """Counts the markers near the middle lines of the checker's tiles, for several tile sizes."""
    markers = read_report(args.report)

    # The checker prints its gcell grid in database units, 1000 to the micron in this kit.
    with open(args.log) as handle:
        steps = re.findall(r"GCELLGRID [XY] (-?[0-9]+) DO [0-9]+ STEP ([0-9]+)", handle.read())
    if not steps or len(set(steps)) != 1:
        raise CannotRead(f"no single gcell grid in {args.log}")
    origin, step = (int(value) / 1000 for value in steps[0])

    def near_line(marker, size):
        for axis in (0, 1):
            low, high = marker["box"][axis], marker["box"][axis + 2]
            middle = origin + size / 2
            line = middle + round(((low + high) / 2 - middle) / size) * size
            if low - args.reach <= line <= high + args.reach:
                return True
        return False

    print(f"gcell {step:.3f} um, markers within {args.reach * 1000:.0f} nm of the middle line of a tile in x or y")
    print(f"{'gcells a tile':>13} {'tile um':>8} {'markers':>8}")
    best = None
    for gcells in range(4, 11):
        count = sum(near_line(marker, gcells * step) for marker in markers)
        print(f"{gcells:>13} {gcells * step:>8.3f} {count:>8}")
        if best is None or count > best[1]:
            best = (gcells, count)
    print(f"FIGURE drc_tile_line_gcells {best[0]}")
    print(f"FIGURE drc_markers_on_tile_lines {best[1]}")
    return 0


# WINDOWS
def pick_places(markers, count, distance, spread):
    """Chooses places that together cover the classes and layers, spread apart."""
    places = group_places(markers, distance)
    pairs = [{(m["class"], m["layer"]) for m in place} for place in places]
    kinds = [{m["class"] for m in place} for place in places]
    chosen = []
    seen_pairs, seen_kinds, seen_layers = set(), set(), set()

    def far(index):
        x0, y0, x1, y1 = place_box(places[index])
        for other in chosen:
            ox0, oy0, ox1, oy1 = place_box(places[other])
            if max(ox0 - x1, x0 - ox1, oy0 - y1, y0 - oy1) < spread:
                return False
        return True

    while len(chosen) < min(count, len(places)):
        def score(index):
            layers = {layer for _, layer in pairs[index]}
            return (far(index), len(kinds[index] - seen_kinds), len(layers - seen_layers),
                    len(pairs[index] - seen_pairs), len(places[index]), -index)
        best = max((index for index in range(len(places)) if index not in chosen), key=score)
        chosen.append(best)
        seen_pairs |= pairs[best]
        seen_kinds |= kinds[best]
        seen_layers |= {layer for _, layer in pairs[best]}
    return [(index + 1, places[index]) for index in sorted(chosen)]


def windows(args):
    markers = read_report(args.report)
    os.makedirs(args.work, exist_ok=True)
    for number, place in pick_places(markers, args.count, args.distance, max(args.sizes)):
        x0, y0, x1, y1 = place_box(place)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        for size in args.sizes:
            report = os.path.join(args.work, f"place_{number}_{size:g}um.rpt")
            half = size / 2
            print(f"{report} {x - half:.3f} {y - half:.3f} {x + half:.3f} {y + half:.3f} {number} {size:g}")
    return 0


def near_place(marker, box, reach):
    return all(value >= 0 for value in (marker["box"][2] - box[0] + reach, box[2] - marker["box"][0] + reach,
                                        marker["box"][3] - box[1] + reach, box[3] - marker["box"][1] + reach))


def tabulate(args):
    markers = read_report(args.report)
    places = group_places(markers, args.distance)
    rows = collections.OrderedDict()
    with open(args.windows) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 7:
                raise CannotRead(f"unparsed window line: {line.strip()}")
            number, size = int(words[5]), words[6]
            place = places[number - 1]
            box = place_box(place)
            found = read_report(words[0])
            at_place = [m for m in found if near_place(m, box, args.reach)]
            row = rows.setdefault(number, {"place": place, "box": box})
            row[size] = (len(at_place), len(found))
    sizes = sorted({size for row in rows.values() for size in row if size not in ("place", "box")},
                   key=float, reverse=True)
    print(f"{'place':>5} {'x um':>9} {'y um':>9} {'whole':>5}" + "".join(f" {size + ' um at/in':>14}" for size in sizes)
          + "  classes and layers")
    silent = {size: 0 for size in sizes}
    for number, row in rows.items():
        place = row["place"]
        kinds = collections.Counter(f"{m['class']} {m['layer']}" for m in place)
        label = ", ".join(kind + (f" x{n}" if n > 1 else "") for kind, n in sorted(kinds.items()))
        cells = ""
        for size in sizes:
            at, total = row[size]
            silent[size] += at == 0
            cells += f" {f'{at}/{total}':>14}"
        print(f"{number:>5} {row['box'][0]:>9.3f} {row['box'][1]:>9.3f} {len(place):>5}" + cells + f"  {label}")
    for size in sizes:
        print(f"FIGURE drc_window_{size}um_places_without_marker {silent[size]}")
        print(f"FIGURE drc_window_{size}um_places {len(rows)}")
    return 0


# SEEDED FAULTS
def near(args):
    markers = read_report(args.report)
    x, y = args.point
    box = (x, y, x, y)
    found = [m for m in markers if m["layer"] == args.layer and near_place(m, box, args.reach)]
    print(f"{args.report}: {len(markers)} markers in the window, {len(found)} on {args.layer} "
          f"within {args.reach * 1000:.0f} nm of ({x}, {y})")
    for marker in found:
        x0, y0, x1, y1 = marker["box"]
        nets = ",".join(sorted(marker_nets(marker))) or "-"
        print(f"  {marker['class']} on {marker['layer']} ({x0}, {y0}) - ({x1}, {y1}) nets {nets}")
    if args.want == "some":
        return 0 if found else 1
    return 1 if found else 0


def main():
    parser = argparse.ArgumentParser(description="trace of OpenROAD DRC markers")
    commands = parser.add_subparsers(dest="command", required=True)

    gds = commands.add_parser("gds", help="KLayout width and space checks around every marker")
    gds.add_argument("--report", required=True)
    gds.add_argument("--gds", required=True)
    gds.add_argument("--lyt", required=True, help="KLayout technology file with the GDS layer map")
    gds.add_argument("--tech-lef", required=True)
    gds.add_argument("--halo", type=float, default=0.03, help="um around a marker that is checked")
    gds.add_argument("--context", type=float, default=0.5, help="um of layout read around a marker")

    lines = commands.add_parser("tiles", help="markers on the middle lines of the checker's tiles")
    lines.add_argument("--report", required=True)
    lines.add_argument("--log", required=True, help="checker log with its gcell grid")
    lines.add_argument("--reach", type=float, default=0.06)

    pick = commands.add_parser("windows", help="check windows around chosen places")
    pick.add_argument("--report", required=True)
    pick.add_argument("--work", required=True)
    pick.add_argument("--count", type=int, default=12)
    pick.add_argument("--sizes", type=float, nargs="+", default=[8.0, 2.0])
    pick.add_argument("--distance", type=float, default=0.1)

    table = commands.add_parser("tabulate", help="markers at each place in its windows")
    table.add_argument("--report", required=True)
    table.add_argument("--windows", required=True)
    table.add_argument("--distance", type=float, default=0.1)
    table.add_argument("--reach", type=float, default=0.1, help="um from the place that counts as at it")

    point = commands.add_parser("near", help="markers of a layer near a point")
    point.add_argument("--report", required=True)
    point.add_argument("--point", type=float, nargs=2, required=True)
    point.add_argument("--layer", required=True)
    point.add_argument("--reach", type=float, default=0.1)
    point.add_argument("--want", choices=["some", "none"], required=True)

    args = parser.parse_args()
    handlers = {"gds": gds_check, "tiles": tile_lines, "windows": windows, "tabulate": tabulate, "near": near}
    try:
        return handlers[args.command](args)
    except (CannotRead, OSError) as error:
        print(f"openroad_drc_trace: {error}")
        print("OPENROAD DRC TRACE CANNOT RUN")
        return 2


if __name__ == "__main__":
    sys.exit(main())
