#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys

from layout_files import ReadError, number_setting, read_config, read_def, read_lefs
from utilization import TARGET_UTILIZATION, UTILIZATION_TOLERANCE, core_extent, measure

TARGET_ASPECT = 1.3
ASPECT_TOLERANCE = 0.01
ROUTING_LAYERS = ("M1", "M7")
CHAINS_PER_LANE = 4
LANE_PORT = re.compile(r"^(bb_i|bb_q|bb_valid|ph_a|ph_b|ph_valid)\[([0-9]+)\]$")
NORTH = ("hclk", "hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready",
         "hrdata", "hreadyout", "hresp", "scan_en", "scan_mode", "scan_in", "scan_out")
SOUTH_WEST = ("clk_core", "rst_core_n", "clk_scan")
SOUTH_CENTRE = ("rail_code", "rail_clk")
SOUTH_CENTRE_REACH_UM = 15.0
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


def check_outline(report, layout, start_layout, macros, lanes, halo):
    unit = layout["units"]
    x_low, y_low, x_high, y_high = layout["core"]
    aspect = (y_high - y_low) / (x_high - x_low)
    report.check(abs(aspect / TARGET_ASPECT - 1) <= ASPECT_TOLERANCE,
                 f"core aspect {aspect:.4f} within {ASPECT_TOLERANCE:.0%} of {TARGET_ASPECT}")
    figures = measure(start_layout, macros, lanes, halo)
    report.check(abs(figures["utilization"] - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"starting utilization {figures['utilization']:.4f} within {UTILIZATION_TOLERANCE} of {TARGET_UTILIZATION}")
    report.check(figures["stripe_height_um"] >= figures["stripe_needed_um"],
                 f"stripe {figures['stripe_height_um']:.2f} um holds a macro and two halos "
                 f"({figures['stripe_needed_um']:.2f} um)")
    die = layout["die"]
    print(f"die {(die[2] - die[0]) / unit:.3f} x {(die[3] - die[1]) / unit:.3f} um, "
          f"core {(x_high - x_low) / unit:.3f} x {(y_high - y_low) / unit:.3f} um")


def box(component, macros, unit):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width * unit), component["y"] + round(height * unit))


def check_macros(report, layout, macros, settings, lanes):
    unit = layout["units"]
    halo = round(number_setting(settings, "MACRO_HALO") * unit)
    pattern = re.compile(settings["LANE_NAME_PATTERN"].replace("\\\\", "\\"))
    cal_master = settings["CAL_MACRO"]
    look_master = settings["LOOKAHEAD_MACRO"]
    x_low, y_low, x_high, y_high = layout["core"]
    stripe = (y_high - y_low) / lanes

    blocks = {name: entry for name, entry in layout["components"].items()
              if macros[entry["master"]]["class"].startswith("BLOCK")}
    report.check(len(blocks) == 5 * lanes, f"{len(blocks)} macros for {lanes} lanes (5 a lane)")

    by_lane = {}
    for name, entry in sorted(blocks.items()):
        match = pattern.search(name)
        lane = int(match.group(1)) if match else None
        if lane is None or lane >= lanes:
            report.check(False, f"macro {name} belongs to no lane")
            continue
        by_lane.setdefault(lane, []).append((name, entry))
        low_x, low_y, high_x, high_y = box(entry, macros, unit)
        report.check(entry["status"] in ("FIXED", "FIRM", "PLACED") and entry["orient"] in ("N", "FN"),
                     f"{name} placed in a legal orientation ({entry['status']} {entry['orient']})")
        stripe_low = y_low + lane * stripe
        report.check(low_y - halo >= stripe_low - 1 and high_y + halo <= stripe_low + stripe + 1
                     and low_x - halo >= x_low and high_x + halo <= x_high,
                     f"{name} and its halo lie in lane {lane}'s stripe")
        report.check(entry["halo"] is not None and min(entry["halo"]) >= halo,
                     f"{name} has a halo of {settings['MACRO_HALO']} um or more ({entry['halo']})")

    for lane in range(lanes):
        members = by_lane.get(lane, [])
        cal = sorted((entry["x"], entry["orient"], name) for name, entry in members if entry["master"] == cal_master)
        look = [entry for name, entry in members if entry["master"] == look_master]
        orients = [orient for _, orient, _ in cal]
        report.check(orients == ["FN", "N", "FN", "N"],
                     f"lane {lane} calibration macros face in pairs west to east (MY R0 MY R0): {' '.join(orients)}")
        report.check(len(look) == 1 and look[0]["orient"] == "N" and (not cal or look[0]["x"] < cal[0][0]),
                     f"lane {lane} look-ahead macro at R0 west of the calibration band")

    # KEEP-OUTS
    keepouts = [(name, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo))
                for name, b in ((name, box(entry, macros, unit)) for name, entry in blocks.items())]
    intruders = 0
    for name, entry in layout["components"].items():
        if name in blocks or entry["status"] is None:
            continue
        cell = box(entry, macros, unit)
        for _, zone in keepouts:
            if cell[0] < zone[2] and cell[2] > zone[0] and cell[1] < zone[3] and cell[3] > zone[1]:
                intruders += 1
                break
    report.check(intruders == 0, f"{intruders} standard cells inside a macro keep-out")


def check_pins(report, layout, lanes):
    unit = layout["units"]
    die = layout["die"]
    x_low, y_low, x_high, y_high = layout["core"]
    stripe = (y_high - y_low) / lanes
    top = max(layer_number(layer) for layer in ROUTING_LAYERS)
    misses = []
    signal_pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in sorted(signal_pins.items()):
        if pin["x"] is None:
            misses.append(f"{name} unplaced")
            continue
        if (layer_number(pin["layer"]) or 99) > top:
            misses.append(f"{name} on {pin['layer']}")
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
            if side != "top":
                misses.append(f"{name} on {side}, not north")
        elif base in SOUTH_CENTRE:
            centre = (die[0] + die[2]) / 2
            if side != "bottom" or abs(pin["x"] - centre) > SOUTH_CENTRE_REACH_UM * unit:
                misses.append(f"{name} on {side} at x {pin['x'] / unit:.2f}, not at the south centre")
        elif base in SOUTH_WEST:
            reach = CORNER_REACH_UM if base == "clk_core" else SOUTH_WEST_REACH_UM
            if side != "bottom" or pin["x"] - die[0] > reach * unit:
                misses.append(f"{name} on {side} at x {pin['x'] / unit:.2f}, not at the south-west end")
        else:
            misses.append(f"{name} has no edge in the plan")
    for miss in misses[:20]:
        print(f"  {miss}")
    report.check(not misses, f"{len(signal_pins)} signal pins on their edges and on {ROUTING_LAYERS[1]} or below "
                 f"({len(misses)} misplaced)")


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

    def source(self, inst, pin):
        """First clock gate and the root behind a pin, through buffers and inverters."""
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
                gate = driver if gate == "none" else gate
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


def check_chains(report, layout, macros, settings, lanes):
    netlist = Netlist(layout, macros)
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
        kinds = {(region_of(flop, settings),) + netlist.source(flop, "CLK") for flop in flops}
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
    report.check(scan_flops == stitched, f"{len(stitched)} of {len(scan_flops)} scan flops are in a chain")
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
        check_outline(report, layout, start_layout, macros, lanes, number_setting(settings, "MACRO_HALO"))
        check_macros(report, layout, macros, settings, lanes)
        check_pins(report, layout, lanes)
        check_chains(report, layout, macros, settings, lanes)
    except (OSError, ReadError, ValueError, KeyError) as error:
        print(f"FAIL check_floorplan: cannot run: {error!r}")
        return 2

    print("check_floorplan: " + ("FAIL" if report.misses else "PASS"))
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
