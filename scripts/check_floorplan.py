#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys

from layout_files import ReadError, number_setting, read_config, read_def, read_lefs
from utilization import TARGET_UTILIZATION, UTILIZATION_TOLERANCE, column_line, core_extent, measure

TARGET_ASPECT = 1.3
ASPECT_TOLERANCE = 0.01
# Within the specification's M1 to M7; M1 is left to the cells' own pins.
ROUTING_LAYERS = ("M2", "M7")
CHAINS_PER_LANE = 4
LANE_PORT = re.compile(r"^(bb_i|bb_q|bb_valid|ph_a|ph_b|ph_valid)\[([0-9]+)\]$")
NORTH = ("hclk", "hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready",
         "hrdata", "hreadyout", "hresp", "scan_en", "scan_mode", "scan_in", "scan_out")
SOUTH_WEST = ("clk_core", "rst_core_n", "clk_scan")
SOUTH_SPINE = ("rail_code", "rail_clk")
SOUTH_WEST_REACH_UM = 20.0
CORNER_REACH_UM = 5.0
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")


class Report:
    def __init__(self):
        self.misses = []

    def check(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.misses.append(text)


def layer_number(layer):
    match = re.match(r"^M([0-9]+)$", layer or "")
    return int(match.group(1)) if match else None


def check_settings(report, settings):
    utilization = number_setting(settings, "CORE_UTILIZATION")
    aspect = number_setting(settings, "CORE_ASPECT")
    report.check(abs(utilization - TARGET_UTILIZATION) < 1e-9,
                 f"setting CORE_UTILIZATION {utilization} (target {TARGET_UTILIZATION})")
    report.check(abs(aspect - TARGET_ASPECT) < 1e-9, f"setting CORE_ASPECT {aspect} (target {TARGET_ASPECT})")
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    report.check(layers == ROUTING_LAYERS,
                 f"signal routing layers {layers[0]}-{layers[1]} (target {ROUTING_LAYERS[0]}-{ROUTING_LAYERS[1]})")
    per_lane = number_setting(settings, "SCAN_CHAINS_PER_LANE")
    report.check(per_lane == CHAINS_PER_LANE, f"setting SCAN_CHAINS_PER_LANE {per_lane:g} (target {CHAINS_PER_LANE})")


def check_outline(report, layout, start_layout, macros, lanes, cal_macro):
    unit = layout["units"]
    x_low, y_low, x_high, y_high = layout["core"]
    aspect = (y_high - y_low) / (x_high - x_low)
    report.check(abs(aspect / TARGET_ASPECT - 1) <= ASPECT_TOLERANCE,
                 f"core aspect {aspect:.4f} within {ASPECT_TOLERANCE:.0%} of {TARGET_ASPECT}")
    figures = measure(start_layout, macros, lanes, cal_macro)
    report.check(abs(figures["utilization"] - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"starting utilization {figures['utilization']:.4f} within {UTILIZATION_TOLERANCE} of {TARGET_UTILIZATION}")
    report.check(figures["column_slack_um"] >= 0,
                 f"{column_line(figures)} (a column of {lanes} {cal_macro} needs {figures['column_height_um']:.2f} um)")
    die = layout["die"]
    print(f"die {(die[2] - die[0]) / unit:.3f} x {(die[3] - die[1]) / unit:.3f} um, "
          f"core {(x_high - x_low) / unit:.3f} x {(y_high - y_low) / unit:.3f} um")


def box(component, macros, unit):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width * unit), component["y"] + round(height * unit))


def grown(area, sides):
    west, south, east, north = sides
    return (area[0] - west, area[1] - south, area[2] + east, area[3] + north)


def overlaps(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def listed(report, passed, text, details):
    for detail in details[:10]:
        print(f"  {detail}")
    report.check(passed, text)


def check_macros(report, layout, macros, settings, lanes):
    """Checks the macros and returns their keep-outs, the blockage areas of the columns and the band's west edge."""
    unit = layout["units"]
    halo = round(number_setting(settings, "MACRO_HALO") * unit)
    pattern = re.compile(settings["LANE_NAME_PATTERN"].replace("\\\\", "\\"))
    cal_master = settings["CAL_MACRO"]
    look_master = settings["LOOKAHEAD_MACRO"]
    x_low, y_low, x_high, y_high = layout["core"]
    stripe = (y_high - y_low) / lanes

    def stripe_box(lane):
        return (x_low, y_low + lane * stripe - 1, x_high, y_low + (lane + 1) * stripe + 1)

    blocks = {name: entry for name, entry in layout["components"].items()
              if macros[entry["master"]]["class"].startswith("BLOCK")}
    report.check(len(blocks) == 5 * lanes, f"{len(blocks)} macros for {lanes} lanes (5 a lane)")

    # LANES AND PLACEMENT
    lane_of = {}
    for name in blocks:
        match = pattern.search(name)
        if match and int(match.group(1)) < lanes:
            lane_of[name] = int(match.group(1))
    strays = sorted(set(blocks) - set(lane_of))
    listed(report, not strays, f"every macro belongs to one of {lanes} lanes ({len(strays)} do not)", strays)
    loose = [f"{name} {entry['status']} {entry['orient']}" for name, entry in sorted(blocks.items())
             if entry["status"] not in ("FIXED", "FIRM", "PLACED") or entry["orient"] not in ("N", "FN")]
    listed(report, not loose, f"every macro placed at N or FN ({len(loose)} not)", loose)

    # HALOS
    # The calibration macros abut in their columns, so they keep the halo on the west and east edges only.
    cal_halo = (halo, 0, halo, 0)
    look_halo = (halo, halo, halo, halo)
    cal_wrong = []
    look_wrong = []
    for name, entry in sorted(blocks.items()):
        have = entry["halo"]
        if entry["master"] == cal_master:
            good = have is not None and have[0] >= halo and have[2] >= halo and have[1] == have[3] == 0
            wrong = cal_wrong
        else:
            good = have is not None and min(have) >= halo
            wrong = look_wrong
        if not good or entry["soft_halo"]:
            wrong.append(f"{name} halo {'SOFT ' if entry['soft_halo'] else ''}{have}")
    listed(report, not cal_wrong, f"calibration macros have a hard halo of {halo / unit:.1f} um west and east "
           f"and none north and south ({len(cal_wrong)} wrong)", cal_wrong)
    listed(report, not look_wrong, f"look-ahead macros have a hard halo of {halo / unit:.1f} um or more on every side "
           f"({len(look_wrong)} wrong)", look_wrong)

    bodies = {name: box(entry, macros, unit) for name, entry in blocks.items()}
    keepouts = {name: grown(bodies[name], cal_halo if entry["master"] == cal_master else look_halo)
                for name, entry in blocks.items()}

    # BAND COLUMNS
    # Calibration macros whose x ranges overlap form one column, so a macro shifted off its column
    # shows as a miss of that column and a macro moved away as a column of its own.
    columns = []
    for name in sorted((name for name in blocks if blocks[name]["master"] == cal_master), key=lambda n: bodies[n][0]):
        body = bodies[name]
        if columns and body[0] < columns[-1]["high"]:
            columns[-1]["names"].append(name)
            columns[-1]["high"] = max(columns[-1]["high"], body[2])
        else:
            columns.append({"low": body[0], "high": body[2], "names": [name]})
    if not columns:
        raise ReadError(f"the layout has no {cal_master} macro")

    orients = []
    for index, column in enumerate(columns):
        members = column["names"]
        xs = sorted({blocks[name]["x"] for name in members})
        kinds = sorted({blocks[name]["orient"] for name in members})
        orients.append("/".join(kinds))
        found = sorted(lane_of.get(name, -1) for name in members)
        column["zone"] = (column["low"] - halo, y_low, column["high"] + halo, y_high)
        print(f"column {index} from x {column['low'] / unit:.3f} to {column['high'] / unit:.3f} um, "
              f"blockage from {column['zone'][0] / unit:.3f} to {column['zone'][2] / unit:.3f} um")
        report.check(found == list(range(lanes)),
                     f"column {index} holds one macro of every lane (lanes {' '.join(str(lane) for lane in found)})")
        report.check(len(xs) == 1, f"column {index} macros share one x ({' '.join(f'{x / unit:.3f}' for x in xs)} um)")
        report.check(len(kinds) == 1, f"column {index} macros share one orientation ({' '.join(kinds)})")
        outside = [name for name in members if name in lane_of and not contains(stripe_box(lane_of[name]), keepouts[name])]
        listed(report, not outside, f"column {index} macros lie inside their lanes' stripes ({len(outside)} outside)",
               [f"{name} at y {blocks[name]['y'] / unit:.3f} um" for name in outside])
    report.check(orients == ["FN", "N", "FN", "N"],
                 f"{len(columns)} band columns west to east at MY R0 MY R0 (DEF FN N FN N): {' '.join(orients)}")
    band_west = columns[0]["zone"][0]

    # LOOK-AHEAD MACROS
    for lane in range(lanes):
        look = [name for name in blocks if blocks[name]["master"] == look_master and lane_of.get(name) == lane]
        faults = [] if len(look) == 1 else [f"{len(look)} macros"]
        for name in look:
            if blocks[name]["orient"] != "N":
                faults.append(f"at {blocks[name]['orient']}")
            if not contains(stripe_box(lane), keepouts[name]):
                faults.append("keep-out outside the stripe")
            if keepouts[name][2] > band_west:
                faults.append(f"keep-out east of the band at {band_west / unit:.3f} um")
        report.check(not faults, f"lane {lane} has one look-ahead macro at R0, its keep-out inside the stripe "
                     f"and west of the band{' (' + ', '.join(faults) + ')' if faults else ''}")

    # OVERLAPS
    clashes = []
    names = sorted(blocks)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(bodies[first], keepouts[second]) or overlaps(keepouts[first], bodies[second]):
                clashes.append(f"{first} and {second}")
    listed(report, not clashes, f"no macro overlaps another macro or its keep-out ({len(clashes)} pairs)", clashes)

    return {"keepouts": keepouts, "columns": [column["zone"] for column in columns], "band_west": band_west}


def check_cells(report, layout, macros, plan):
    unit = layout["units"]
    in_keepout = []
    in_column = []
    for name, entry in layout["components"].items():
        if name in plan["keepouts"] or entry["status"] is None:
            continue
        cell = box(entry, macros, unit)
        if any(overlaps(cell, zone) for zone in plan["keepouts"].values()):
            in_keepout.append(f"{name} at {cell[0] / unit:.3f} {cell[1] / unit:.3f} um")
        if any(overlaps(cell, zone) for zone in plan["columns"]):
            in_column.append(f"{name} at {cell[0] / unit:.3f} {cell[1] / unit:.3f} um")
    listed(report, not in_keepout, f"{len(in_keepout)} standard cells inside a macro keep-out", in_keepout)
    listed(report, not in_column, f"{len(in_column)} standard cells inside a column's blockage", in_column)


def check_blockages(report, layout, plan):
    unit = layout["units"]
    misses = []
    for index, zone in enumerate(plan["columns"]):
        covering = [blockage for blockage in layout["blockages"] if blockage["kind"] == "PLACEMENT"
                    and any(contains(rect, zone) for rect in blockage["rects"])]
        if not any(not blockage["soft"] and not blockage["partial"] for blockage in covering):
            misses.append(f"column {index} from x {zone[0] / unit:.3f} to {zone[2] / unit:.3f} um: "
                          + ("only a soft or partial blockage" if covering else "no blockage over the full height"))
    listed(report, not misses, f"a hard placement blockage over each of {len(plan['columns'])} columns "
           f"({len(misses)} missing)", misses)


def check_rows(report, layout, plan):
    unit = layout["units"]
    inside = [row for row in layout["rows"]
              if any(row["x"] < zone[2] and row["x"] + row["count"] * row["step"] > zone[0]
                     and zone[1] <= row["y"] < zone[3] for zone in plan["columns"])]
    listed(report, not inside, f"no placement row inside a column ({len(inside)} of {len(layout['rows'])} rows)",
           [f"{row['name']} from x {row['x'] / unit:.3f} to {(row['x'] + row['count'] * row['step']) / unit:.3f} um "
            f"at y {row['y'] / unit:.3f} um" for row in inside])


def check_pins(report, layout, lanes, plan, spine_width):
    unit = layout["units"]
    die = layout["die"]
    x_low, y_low, x_high, y_high = layout["core"]
    stripe = (y_high - y_low) / lanes
    band_west = plan["band_west"]
    spine_west = band_west - round(spine_width * unit)
    print(f"control spine from x {spine_west / unit:.3f} to {band_west / unit:.3f} um")
    top = max(layer_number(layer) for layer in ROUTING_LAYERS)
    misses = []
    signal_pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in sorted(signal_pins.items()):
        if pin["x"] is None:
            misses.append(f"{name} unplaced")
            continue
        if (layer_number(pin["layer"]) or 99) > top:
            misses.append(f"{name} on {pin['layer']}")
        shape = pin["box"] or (pin["x"], pin["y"], pin["x"], pin["y"])
        distances = {"left": pin["x"] - die[0], "right": die[2] - pin["x"],
                     "bottom": pin["y"] - die[1], "top": die[3] - pin["y"]}
        side = min(distances, key=distances.get)
        if distances[side] > unit:
            side = "inside"
        base = name.split("[")[0]
        lane_port = LANE_PORT.match(name)
        if lane_port:
            index = int(lane_port.group(2))
            lane = index if lane_port.group(1).endswith("valid") else index // 16
            wanted = "left" if name.startswith("bb_") else "right"
            stripe_low = y_low + lane * stripe
            if side != wanted or not stripe_low <= pin["y"] <= stripe_low + stripe:
                misses.append(f"{name} on {side} at y {pin['y'] / unit:.2f}, not in lane {lane} on the {wanted}")
        elif base in NORTH:
            if side != "top" or shape[2] > band_west:
                misses.append(f"{name} on {side} at x {pin['x'] / unit:.2f}, not north and west of the band")
        elif base in SOUTH_SPINE:
            if side != "bottom" or shape[0] < spine_west or shape[2] > band_west:
                misses.append(f"{name} on {side} at x {pin['x'] / unit:.2f}, not south under the control spine")
        elif base in SOUTH_WEST:
            reach = CORNER_REACH_UM if base == "clk_core" else SOUTH_WEST_REACH_UM
            if side != "bottom" or pin["x"] - die[0] > reach * unit:
                misses.append(f"{name} on {side} at x {pin['x'] / unit:.2f}, not at the south-west end")
        else:
            misses.append(f"{name} has no edge in the plan")
    listed(report, not misses, f"{len(signal_pins)} signal pins on their edges and on {ROUTING_LAYERS[1]} or below "
           f"({len(misses)} misplaced)", misses)


class Netlist:
    def __init__(self, layout, macros):
        self.components = layout["components"]
        self.macros = macros
        self.pin_nets = {}
        self.drivers = {}
        self.loads = {}
        for net, connections in layout["nets"].items():
            for inst, pin in connections:
                self.pin_nets[(inst, pin)] = net
                if inst == "PIN":
                    direction = layout["pins"].get(pin, {}).get("direction")
                    kind = "driver" if direction == "INPUT" else "load"
                else:
                    master = self.macros[self.components[inst]["master"]]
                    kind = "driver" if master["pins"].get(pin) == "OUTPUT" else "load"
                if kind == "driver":
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.components[inst]["master"]

    def source(self, inst, pin, lane_gate=None):
        """First clock gate and the root behind a pin, through buffers and inverters. A gate whose name
        matches lane_gate further back takes the place of the first, so a local gate stays in its lane."""
        gate = "none"
        net = self.pin_nets.get((inst, pin))
        for _ in range(200):
            if net is None or net not in self.drivers:
                return gate, "undriven"
            driver, driver_pin = self.drivers[net]
            if driver == "PIN":
                return gate, "port " + driver_pin
            master = self.master(driver)
            if PASS_THROUGH.match(master):
                net = self.pin_nets.get((driver, "A"))
            elif master.startswith("ICG"):
                if gate == "none" or (lane_gate and lane_gate.search(driver)):
                    gate = driver
                net = self.pin_nets.get((driver, "CLK"))
            else:
                return gate, driver
        return gate, "loop"

    def scan_successors(self, net):
        """Scan inputs and ports reached from a net through buffers and inverter pairs."""
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for inst, pin in self.loads.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((inst, pin))
                elif PASS_THROUGH.match(self.master(inst)):
                    output = self.pin_nets.get((inst, "Y"))
                    if output:
                        pending.append(output)
        return found


def region_of(name, settings):
    lane = re.search(settings["LANE_NAME_PATTERN"].replace("\\\\", "\\"), name)
    if lane:
        return "lane" + lane.group(1)
    patterns = settings.get("BUS_REGION_PATTERN", "").split()
    if any(re.fullmatch(re.escape(pattern).replace("\\*", ".*"), name) for pattern in patterns):
        return "bus"
    return "control"


def read_spare_list(path):
    """Free spare cells and the function of each used one, from a spare cell report."""
    free, used = set(), {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        fields = line.split()
        if len(fields) < 3 or fields[2] not in ("free", "used") or (fields[2] == "used" and len(fields) < 4):
            raise ReadError(f"unparsed spare list line: {line}")
        if fields[2] == "free":
            free.add(fields[0])
        else:
            used[fields[0]] = fields[3]
    return free, used


def check_chains(report, layout, macros, settings, lanes, spares, spare_list=None):
    free, used = read_spare_list(spare_list) if spare_list else (set(), {})
    netlist = Netlist(layout, macros)
    lane_gate = re.compile(settings["LANE_NAME_PATTERN"].replace("\\\\", "\\"))
    ports = sorted((int(name[8:-1]) for name in layout["pins"] if re.match(r"^scan_in\[[0-9]+\]$", name)))
    wanted = CHAINS_PER_LANE * lanes + 4
    report.check(len(ports) == wanted, f"{len(ports)} scan chains (target {wanted} = 4*LANES+4)")

    stitched = set()
    broken = []
    crossing = []
    lengths = []
    for index in ports:
        net = netlist.pin_nets.get(("PIN", f"scan_in[{index}]"))
        flops = []
        end = None
        while net is not None and len(flops) <= len(netlist.components):
            successors = netlist.scan_successors(net)
            if len(successors) != 1:
                break
            inst, pin = successors[0]
            if inst == "PIN":
                end = pin
                break
            flops.append(inst)
            net = netlist.pin_nets.get((inst, "QN"))
        if end != f"scan_out[{index}]" or not flops:
            broken.append(f"chain {index} stops after {len(flops)} flops")
            continue
        stitched.update(flops)
        lengths.append(len(flops))
        # A used spare belongs to the region of the register whose function it took.
        kinds = {(region_of(used.get(flop, flop), settings),) + netlist.source(flop, "CLK", lane_gate) for flop in flops}
        if len(kinds) != 1:
            crossing.append(f"chain {index} spans {len(kinds)} region, gate and clock sets: "
                            + "; ".join(" ".join(kind) for kind in sorted(kinds)[:3]))
        else:
            region, gate, root = kinds.pop()
            print(f"  chain {index:2d} {region:8s} gate {gate} clock root {root}, {len(flops)} flops")
    for line in broken + crossing:
        print(f"  {line}")
    report.check(not broken, f"every chain runs from scan_in to scan_out ({len(broken)} broken)")
    report.check(not crossing, f"every chain has one region, one clock and one gate ({len(crossing)} mixed)")
    scan_flops = {name for name, entry in layout["components"].items() if entry["master"].startswith("SDFH")}
    spare_flops = {name for name in scan_flops
                   if spares and fnmatch.fnmatchcase(name, spares) and name not in used or name in free}
    report.check(scan_flops - spare_flops == stitched,
                 f"{len(stitched)} of {len(scan_flops - spare_flops)} scan flops are in a chain")
    if spares or spare_list:
        # Spare flops stay out of the chains until a metal-only change uses them.
        report.check(not (spare_flops & stitched),
                     f"{len(spare_flops)} spare scan flops ({spare_list or spares}) are in no chain")
    if spare_list:
        report.check(set(used) <= stitched, f"{len(set(used) & stitched)} of {len(used)} used spare flops are in a chain")
    if lengths:
        print(f"chain lengths {min(lengths)} to {max(lengths)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--start-def", required=True, help="layout after scan replacement, before placement")
    parser.add_argument("--chains", help="chain report of the flow, printed for reference")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lanes", type=int)
    parser.add_argument("--spares", help="name pattern of spare cells, whose flops stay out of the chains")
    parser.add_argument("--spare-list", help="spare cell report of a metal-only change")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_config(args.config)
        lanes = args.lanes or int(number_setting(settings, "LANES"))
        macros = read_lefs(args.lef)
        layout = read_def(args.def_file)
        layout["core"] = core_extent(layout)
        start_layout = read_def(args.start_def, nets=False)
        start_layout["core"] = core_extent(start_layout)
        for name, entry in layout["components"].items():
            if entry["master"] not in macros:
                raise ReadError(f"no LEF macro for {name} ({entry['master']})")
        check_settings(report, settings)
        check_outline(report, layout, start_layout, macros, lanes, settings["CAL_MACRO"])
        plan = check_macros(report, layout, macros, settings, lanes)
        check_cells(report, layout, macros, plan)
        check_blockages(report, layout, plan)
        check_rows(report, layout, plan)
        check_pins(report, layout, lanes, plan, number_setting(settings, "SPINE_WIDTH"))
        check_chains(report, layout, macros, settings, lanes, args.spares, args.spare_list)
    except (OSError, ReadError, ValueError, KeyError) as error:
        print(f"FAIL check_floorplan: cannot run: {error!r}")
        return 2

    print("check_floorplan: " + ("FAIL" if report.misses else "PASS"))
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
