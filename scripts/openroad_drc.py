#!/usr/bin/env python3
"""Count the markers of OpenROAD's detailed-router checker by class, layer and place."""
import argparse
import collections
import os
import re
import sys

VIOLATION = re.compile(r"^violation type: (.+?)\s*$")
SOURCES = re.compile(r"^\s+srcs:(.*)$")
COMMENT = re.compile(r"^\s+comment: (.*)$")
NUMBER = r"(-?[0-9]+(?:\.[0-9]*)?(?:e[-+]?[0-9]+)?)"
BOX = re.compile(rf"^\s+bbox = \( ?{NUMBER}, {NUMBER} ?\) - \( ?{NUMBER}, {NUMBER} ?\) on Layer (\S+)\s*$")
SOURCE = re.compile(r"^(net|inst|iterm|bterm|obstruction|blockage|unknown):(.*)$")
LAYER_ORDER = re.compile(r"^([A-Za-z]+)([0-9]*)$")


class CannotRead(Exception):
    pass


# REPORT
def read_report(path):
    """Returns the markers of a report, each a dict of class, sources, box and layer."""
    if not os.path.exists(path):
        raise CannotRead(f"no report {path}")
    markers = []
    marker = None

    def close(number):
        if marker is not None and ("box" not in marker or "sources" not in marker):
            raise CannotRead(f"{path}:{number}: marker '{marker['class']}' has no sources or no box")

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = VIOLATION.match(line)
            if match:
                close(number)
                marker = {"class": match.group(1), "comment": ""}
                markers.append(marker)
                continue
            if marker is None:
                raise CannotRead(f"{path}:{number}: line before the first marker: {line.strip()}")
            match = SOURCES.match(line)
            if match and "sources" not in marker:
                marker["sources"] = parse_sources(path, number, match.group(1))
                continue
            match = COMMENT.match(line)
            if match and not marker["comment"]:
                marker["comment"] = match.group(1)
                continue
            match = BOX.match(line)
            if match and "box" not in marker:
                marker["box"] = tuple(float(value) for value in match.groups()[:4])
                marker["layer"] = match.group(5)
                continue
            raise CannotRead(f"{path}:{number}: unparsed line: {line.strip()}")
    close("end")
    return markers


def parse_sources(path, number, text):
    sources = []
    for token in text.split():
        match = SOURCE.match(token)
        if not match:
            raise CannotRead(f"{path}:{number}: unparsed source '{token}'")
        sources.append((match.group(1), match.group(2)))
    return sources


def marker_nets(marker):
    return {name for kind, name in marker["sources"] if kind == "net"}


def supply_nets(def_file):
    """Nets that the DEF gives a power or ground use."""
    nets = set()
    section = None
    name = None
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section and words[0] == "-":
                name = words[1]
            if section and name and "USE" in words:
                use = words[words.index("USE") + 1] if words.index("USE") + 1 < len(words) else ""
                if use in ("POWER", "GROUND"):
                    nets.add(name)
    if not nets:
        raise CannotRead(f"no power or ground net in {def_file}")
    return nets


# PLACES
def group_places(markers, distance):
    """Groups markers whose boxes lie within the distance of each other, on any layer."""
    parent = list(range(len(markers)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    cell = max(distance, 0.5)
    buckets = collections.defaultdict(list)
    for index, marker in enumerate(markers):
        x0, y0, x1, y1 = marker["box"]
        for column in range(int((x0 - distance) // cell), int((x1 + distance) // cell) + 1):
            for row in range(int((y0 - distance) // cell), int((y1 + distance) // cell) + 1):
                buckets[column, row].append(index)
    for members in buckets.values():
        for position, first in enumerate(members):
            for second in members[position + 1:]:
                if box_gap(markers[first]["box"], markers[second]["box"]) <= distance:
                    parent[root(first)] = root(second)
    places = collections.defaultdict(list)
    for index in range(len(markers)):
        places[root(index)].append(markers[index])
    return sorted(places.values(), key=lambda group: (min(m["box"][0] for m in group), min(m["box"][1] for m in group)))


def box_gap(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0.0)
    dy = max(first[1] - second[3], second[1] - first[3], 0.0)
    return max(dx, dy)


def place_box(place):
    return (min(m["box"][0] for m in place), min(m["box"][1] for m in place),
            max(m["box"][2] for m in place), max(m["box"][3] for m in place))


# TABLE
def layer_key(name):
    match = LAYER_ORDER.match(name)
    return (match.group(1), int(match.group(2) or 0)) if match else (name, 0)


def print_table(markers):
    layers = sorted({m["layer"] for m in markers}, key=layer_key)
    classes = collections.Counter(m["class"] for m in markers)
    counts = collections.Counter((m["class"], m["layer"]) for m in markers)
    width = max([len("Class"), len("Total")] + [len(name) for name in classes])
    header = f"{'Class':<{width}}" + "".join(f" {layer:>6}" for layer in layers) + f" {'Total':>6}"
    print(header)
    for name, total in sorted(classes.items(), key=lambda item: (-item[1], item[0])):
        print(f"{name:<{width}}" + "".join(f" {counts[name, layer]:>6}" for layer in layers) + f" {total:>6}")
    print(f"{'Total':<{width}}" + "".join(f" {sum(counts[c, layer] for c in classes):>6}" for layer in layers)
          + f" {len(markers):>6}")


def read_time_log(path):
    """Reads the wall time and peak memory written by /usr/bin/time."""
    if not os.path.exists(path):
        raise CannotRead(f"no time log {path}")
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(elapsed_s|peak_kb) ([0-9.]+)$", line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
    if set(figures) != {"elapsed_s", "peak_kb"}:
        raise CannotRead(f"no wall time or peak memory in {path}")
    return figures


def check_log(path, report):
    if not os.path.exists(path):
        raise CannotRead(f"no checker log {path}")
    with open(path) as handle:
        done = [line.split() for line in handle if line.startswith("DRC_DONE ")]
    if not any(len(words) == 3 and os.path.abspath(words[1]) == os.path.abspath(report) for words in done):
        raise CannotRead(f"the checker did not finish {report} (log {path})")


def write_places(path, places, supplies):
    with open(path, "w") as handle:
        handle.write("place\tmarkers\tx0\ty0\tx1\ty1\tlayers\tclasses\tnets\tsupply\n")
        for number, place in enumerate(places, 1):
            x0, y0, x1, y1 = place_box(place)
            layers = ",".join(sorted({m["layer"] for m in place}, key=layer_key))
            classes = ",".join(sorted({m["class"].replace(" ", "_") for m in place}))
            nets = set().union(*(marker_nets(m) for m in place))
            handle.write(f"{number}\t{len(place)}\t{x0:.4f}\t{y0:.4f}\t{x1:.4f}\t{y1:.4f}\t{layers}\t{classes}\t"
                         f"{','.join(sorted(nets)) or '-'}\t{int(bool(nets & supplies))}\n")


def main():
    parser = argparse.ArgumentParser(description="summary of an OpenROAD DRC report")
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="checked DEF, for its supply nets")
    parser.add_argument("--log", help="checker log that must show the report finished")
    parser.add_argument("--time-log", help="wall time and peak memory of the checker")
    parser.add_argument("--distance", type=float, default=0.1, help="um between markers of one place")
    parser.add_argument("--places", help="table of places to write")
    args = parser.parse_args()

    try:
        if args.log:
            check_log(args.log, args.report)
        markers = read_report(args.report)
        supplies = supply_nets(args.def_file)
        run = read_time_log(args.time_log) if args.time_log else None
    except (CannotRead, OSError) as error:
        print(f"openroad_drc: {error}")
        print("OPENROAD DRC CANNOT RUN")
        return 2

    # SUMMARY
    places = group_places(markers, args.distance)
    single_net = sum(1 for m in markers if len(marker_nets(m)) == 1 and all(k == "net" for k, _ in m["sources"]))
    supply = sum(1 for m in markers if marker_nets(m) & supplies)
    sources = collections.Counter(kind for m in markers for kind in {k for k, _ in m["sources"]})
    print(f"report {args.report}: {len(markers)} markers")
    if markers:
        print_table(markers)
        sizes = collections.Counter(len(place) for place in places)
        print("markers a place: " + ", ".join(f"{size} at {count}" for size, count in sorted(sizes.items())))
        print("sources: " + ", ".join(f"{kind} in {count}" for kind, count in sorted(sources.items())))
    if args.places:
        write_places(args.places, places, supplies)
    print(f"FIGURE drc_markers {len(markers)}")
    print(f"FIGURE drc_places {len(places)}")
    print(f"FIGURE drc_single_net {single_net}")
    print(f"FIGURE drc_supply_net {supply}")
    if run:
        print(f"FIGURE drc_wall_s {run['elapsed_s']:.0f}")
        print(f"FIGURE drc_peak_mib {run['peak_kb'] / 1024:.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
