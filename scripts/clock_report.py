import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

SCRIPT = Path(__file__).with_name("clock_report.tcl")
CORNERS = ("ss", "ff")
MODES = ("func", "shift")

# Limits of the specification, in ps. A slack must stay at or above its limit, the rest at or below.
LIMITS = {
    "clock_insertion_clk_core": 380.0,
    "clock_insertion_clk_sm": 450.0,
    "clock_skew": 60.0,
    "gate_arrival_spread": 25.0,
    "port_register_spread": 25.0,
    "gate_enable_setup_slack": 0.0,
    "gate_enable_hold_slack": 0.0,
    "local_gate_outside_lane": 5.0,
    "local_gate_outside_lane_clk_scan": 5.0,
    "local_gate_enable_setup_slack": 0.0,
    "local_gate_enable_hold_slack": 0.0,
}

NAME = r"\S+"
NUMBER = r"-?\d+\.\d+"
RECORDS = {
    "corner": [NAME],
    "sink": [NAME, NAME, NAME, "register|macro", "rise|fall", NUMBER, NUMBER],
    "rail": [NAME, NUMBER, NUMBER],
    "gate": [NAME, NAME, NAME, NUMBER, NUMBER],
    "trunk": [NAME, r"\d+", NAME, NAME, NUMBER, NUMBER, NUMBER, NUMBER],
    "enable": [NAME, "setup|hold", NUMBER, NAME],
    "port_register": [NAME, NAME, NUMBER, NUMBER, NAME],
    "local_gate": [NAME, NAME, NAME, NUMBER, NUMBER, NAME],
    "local_flop": [NAME, NAME],
    "unannotated": [r"\d+"],
    "unannotated_clock": [NAME],
    "end": [],
}


class CannotRun(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Clock report of the routed layout in both modes at SS and FF")
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--sdc", required=True, type=Path, help="functional constraints")
    parser.add_argument("--shift-sdc", required=True, type=Path, help="shift constraints")
    parser.add_argument("--bus-pattern", required=True, help="instance patterns of the bus region")
    parser.add_argument("--lib", required=True, nargs="+", type=Path, help="SS Liberty files")
    parser.add_argument("--tech-lef", required=True, type=Path)
    parser.add_argument("--lef", required=True, nargs="+", type=Path)
    parser.add_argument("--rules", required=True, type=Path, help="extraction rules")
    parser.add_argument("--lanes", required=True, type=int)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--patch", "-patch", type=Path, help="Tcl file sourced after the layout is loaded")
    parser.add_argument("--threads", type=int, default=2, help="per session")
    parser.add_argument("--timeout", type=int, default=1800, help="per session, in seconds")
    return parser.parse_args()


def corner_libraries(libraries, corner):
    # Only the standard cells have corner views. The macros keep their typical view.
    found = []
    for library in libraries:
        if corner == "ff":
            library = library.with_name(library.name.replace("_SS_", "_FF_"))
        if not library.is_file():
            raise CannotRun(f"missing Liberty file {library}")
        found.append(library)
    return found


def run_session(args, mode, corner):
    data = args.work / f"{mode}_{corner}.dat"
    log = args.work / f"{mode}_{corner}.log"
    data.unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.update({
        "CLOCK_WORK": str(args.work),
        "CLOCK_CORNER": corner,
        "CLOCK_MODE": mode,
        "CLOCK_BUS_PATTERN": args.bus_pattern,
        "CLOCK_DEF": str(args.def_file),
        "CLOCK_SDC": str(args.sdc if mode == "func" else args.shift_sdc),
        "CLOCK_TECH_LEF": str(args.tech_lef),
        "CLOCK_LEFS": " ".join(str(lef) for lef in args.lef),
        "CLOCK_LIBS": " ".join(str(lib) for lib in corner_libraries(args.lib, corner)),
        "CLOCK_RULES": str(args.rules),
        "CLOCK_PATCH": str(args.patch) if args.patch else "",
    })
    command = ["openroad", "-no_splash", "-threads", str(args.threads), "-exit", str(SCRIPT)]
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{mode} {corner} session timed out after {args.timeout} s")
        except FileNotFoundError:
            raise CannotRun("openroad not found")
    errors = [line for line in log.read_text(errors="replace").splitlines()
              if "[ERROR" in line or line.startswith("Error")]
    if result.returncode != 0 or errors:
        detail = errors[0] if errors else f"exit code {result.returncode}"
        raise CannotRun(f"{mode} {corner} session failed ({detail}), see {log}")
    if not data.is_file():
        raise CannotRun(f"{mode} {corner} session wrote no {data}")
    return data


def read_records(path):
    records = {kind: [] for kind in RECORDS}
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0] not in RECORDS:
            raise CannotRun(f"{path}:{number}: unparsed line: {line}")
        pattern = RECORDS[words[0]]
        fields = words[1:]
        if len(fields) != len(pattern) or not all(re.fullmatch(p, f) for p, f in zip(pattern, fields)):
            raise CannotRun(f"{path}:{number}: unparsed line: {line}")
        records[words[0]].append(fields)
    if not lines or lines[-1] != "end":
        raise CannotRun(f"{path} is cut short")
    return records


def spread(values):
    return max(values) - min(values)


def mean(values):
    return sum(values) / len(values)


def local_gates(records, sinks, mode, corner):
    """Each local gate's registers against the other registers of its region and clock. The sinks map
    a clock pin to its clock, region, kind and late arrival. Returns the report lines, the largest
    distance outside a region's range and a flag for each gate beyond the limit."""
    flops = {}
    for gate, pin in records["local_flop"]:
        if pin not in sinks:
            raise CannotRun(f"local gate {gate} drives {pin}, which is no sink")
        flops.setdefault(gate, []).append(pin)
    gated = {pin for pins in flops.values() for pin in pins}
    limit = LIMITS["local_gate_outside_lane"]
    lines = ["", "LOCAL GATES"]
    lines.append(f"{'gate':<52} {'region':<7} {'cell':<24} {'clk_ps':>7} {'flops':>5} {'min_ps':>7} "
                 f"{'mean_ps':>7} {'max_ps':>7} {'others':>6} {'min_ps':>7} {'mean_ps':>7} {'max_ps':>7} "
                 f"{'out_ps':>6}  fed by")
    worst = 0.0
    flags = []
    for region, name, cell, late, early, feed in records["local_gate"]:
        if not flops.get(name):
            raise CannotRun(f"local gate {name} drives no register")
        clock = sinks[flops[name][0]][0]
        own = [sinks[pin][3] for pin in flops[name]]
        others = [arrival for pin, (other_clock, other_region, kind, arrival) in sinks.items()
                  if other_clock == clock and other_region == region and kind == "register" and pin not in gated]
        if not others:
            raise CannotRun(f"no other register of {clock} in {region} beside local gate {name}")
        outside = max(0.0, min(others) - min(own), max(own) - max(others))
        worst = max(worst, outside)
        lines.append(f"{name:<52} {region:<7} {cell:<24} {float(late):>7.1f} {len(own):>5} {min(own):>7.1f} "
                     f"{mean(own):>7.1f} {max(own):>7.1f} {len(others):>6} {min(others):>7.1f} "
                     f"{mean(others):>7.1f} {max(others):>7.1f} {outside:>6.1f}  {feed}")
        if outside > limit:
            flags.append(f"FAIL local gate {name} in {mode} at {corner.upper()}: its {len(own)} registers reach "
                         f"{min(own):.1f} to {max(own):.1f} ps, {outside:.1f} ps outside {region}'s "
                         f"{min(others):.1f} to {max(others):.1f} ps")
    lines.append(f"Each local gate's registers are set against the other registers of its region on the same "
                 f"clock. A gate whose registers reach more than {limit:.0f} ps outside that range is flagged.")
    return lines, worst, flags


class Corner:
    def __init__(self, name, records, lanes):
        self.name = name
        self.figures = {}
        self.lines = []
        self.check_parasitics(records)
        self.measure_sinks(records)
        self.measure_gates(records, lanes)
        self.measure_trunk(records)
        self.measure_enables(records)
        self.measure_port_registers(records)
        self.flags = []
        if records["local_gate"]:
            self.measure_local_gates(records)

    def figure(self, key, value):
        self.figures[f"{key}_{self.name}_ps"] = value

    def check_parasitics(self, records):
        if not records["unannotated"]:
            raise CannotRun("no parasitic annotation count")
        missing = [fields[0] for fields in records["unannotated_clock"]]
        if missing:
            raise CannotRun(f"{len(missing)} clock drivers have no extracted wires, first {missing[0]}")
        self.unannotated = int(records["unannotated"][0][0])

    def measure_sinks(self, records):
        self.sinks = {}
        for clock, region, pin, kind, edge, late, early in records["sink"]:
            self.sinks.setdefault(clock, []).append((region, pin, kind, float(late), float(early)))
        for clock in ("clk_core", "clk_sm", "hclk"):
            if not self.sinks.get(clock):
                raise CannotRun(f"no sinks of {clock}")
        rails = [fields for fields in records["rail"] if fields[0] == "rail_clk"]
        if len(rails) != 1:
            raise CannotRun("no rail_clk arrival")
        self.rail = (float(rails[0][1]), float(rails[0][2]))

        self.lines.append("INSERTION AND SKEW")
        self.lines.append(f"{'clock':<9} {'region':<9} {'sinks':>6} {'min_ps':>8} {'mean_ps':>8} "
                          f"{'max_ps':>8} {'skew_ps':>8}")
        for clock in sorted(self.sinks):
            sinks = self.sinks[clock]
            groups = [("all", sinks)]
            regions = sorted({sink[0] for sink in sinks})
            if len(regions) > 1:
                groups += [(region, [sink for sink in sinks if sink[0] == region]) for region in regions]
            for region, members in groups:
                late = [sink[3] for sink in members]
                self.lines.append(f"{clock:<9} {region:<9} {len(late):>6} {min(late):>8.1f} {mean(late):>8.1f} "
                                  f"{max(late):>8.1f} {spread(late):>8.1f}")
            late = [sink[3] for sink in sinks]
            insertion = max(late)
            if clock == "clk_sm":
                insertion = max(insertion, self.rail[0])
            self.figure(f"clock_insertion_{clock}", insertion)
            self.figure(f"clock_skew_{clock}", spread(late))
        self.lines.append(f"{'clk_sm':<9} {'rail_clk':<9} {'port':>6} {self.rail[0]:>8.1f}")
        macros = sum(1 for sinks in self.sinks.values() for sink in sinks if sink[2] == "macro")
        self.lines.append(f"Sinks are register and macro clock pins ({macros} macro pins). The clk_sm insertion "
                          "includes the rail_clk port.")

    def measure_gates(self, records, lanes):
        self.gates = {}
        for gate_class, name, cell, late, early in records["gate"]:
            self.gates.setdefault(gate_class, []).append((name, cell, float(late), float(early)))
        regional = [f"lane{lane}" for lane in range(lanes)] + ["control"]
        for gate_class in regional + ["divide"]:
            if len(self.gates.get(gate_class, [])) != 1:
                raise CannotRun(f"found {len(self.gates.get(gate_class, []))} {gate_class} gates, not one")
        extra = sorted(set(self.gates) - set(regional) - {"divide"})
        if extra:
            raise CannotRun(f"unexpected clock gates of class {', '.join(extra)}")
        arrivals = [self.gates[gate_class][0][2] for gate_class in regional]
        earliest = min(arrivals)
        self.figure("gate_arrival_spread", spread(arrivals))

        self.lines += ["", "REGIONAL GATES"]
        self.lines.append(f"{'gate':<34} {'class':<8} {'cell':<22} {'late_ps':>8} {'early_ps':>8} "
                          f"{'offset_ps':>9}")
        for gate_class in regional + ["divide"]:
            name, cell, late, early = self.gates[gate_class][0]
            self.lines.append(f"{name:<34} {gate_class:<8} {cell:<22} {late:>8.1f} {early:>8.1f} "
                              f"{late - earliest:>9.1f}")
        lag = self.gates["divide"][0][2] - self.gates["control"][0][2]
        self.lines.append(f"The spread is taken over the {lanes + 1} regional gates. The divide gate is clocked "
                          f"through the control gate and arrives {lag:.1f} ps after it.")

    def measure_trunk(self, records):
        steps = {}
        for gate, index, pin, cell, x, y, late, early in records["trunk"]:
            steps.setdefault(gate, []).append((int(index), pin, cell, float(x), float(y), float(late),
                                               float(early)))
        self.lines += ["", "TRUNK PLAN"]
        for gate_class, gates in self.gates.items():
            name = gates[0][0]
            path = sorted(steps.get(name, []))
            if not path or path[0][1] != "clk_core" or [step[0] for step in path] != list(range(len(path))):
                raise CannotRun(f"no clock path from clk_core to {name}")
            self.lines.append(f"{name}/CLK ({gate_class})")
            self.lines.append(f"  {'pin':<36} {'cell':<22} {'x_um':>7} {'y_um':>7} {'late_ps':>8} {'early_ps':>8}")
            for index, pin, cell, x, y, late, early in path:
                self.lines.append(f"  {pin:<36} {cell:<22} {x:>7.1f} {y:>7.1f} {late:>8.1f} {early:>8.1f}")
            late, early = gates[0][2], gates[0][3]
            self.lines.append(f"  {name + '/CLK':<36} {gates[0][1]:<22} {'':>7} {'':>7} {late:>8.1f} {early:>8.1f}")

    def measure_enables(self, records):
        slacks = {}
        for gate, check, slack, startpoint in records["enable"]:
            slacks.setdefault(gate, {})[check] = (float(slack), startpoint)
        self.lines += ["", "GATE ENABLES"]
        self.lines.append(f"{'gate':<34} {'setup_ps':>9} {'hold_ps':>9}  startpoint")
        worst = {"setup": [], "hold": []}
        for gate_class in sorted(self.gates):
            name = self.gates[gate_class][0][0]
            if set(slacks.get(name, {})) != {"setup", "hold"}:
                raise CannotRun(f"no setup and hold path to the enable of {name}")
            setup, hold = slacks[name]["setup"], slacks[name]["hold"]
            worst["setup"].append(setup[0])
            worst["hold"].append(hold[0])
            self.lines.append(f"{name:<34} {setup[0]:>9.1f} {hold[0]:>9.1f}  {setup[1]}")
        self.figure("gate_enable_setup_slack", min(worst["setup"]))
        self.figure("gate_enable_hold_slack", min(worst["hold"]))

    def measure_port_registers(self, records):
        registers = {}
        for clock, pin, late, early, port in records["port_register"]:
            entry = registers.setdefault(clock, {}).setdefault(pin, [float(late), set()])
            entry[1].add(port)
        self.lines += ["", "PORT REGISTERS"]
        self.lines.append(f"{'clock':<9} {'registers':>9} {'mean_ps':>8} {'min_ps':>8} {'max_ps':>8} "
                          f"{'spread_ps':>9}  farthest register")
        worst = 0.0
        for clock in ("clk_core", "clk_sm", "hclk"):
            pins = registers.get(clock)
            if not pins:
                raise CannotRun(f"no port registers of {clock}")
            average = mean([entry[0] for entry in pins.values()])
            farthest = max(pins, key=lambda pin: abs(pins[pin][0] - average))
            distance = abs(pins[farthest][0] - average)
            worst = max(worst, distance)
            late = [entry[0] for entry in pins.values()]
            ports = ", ".join(sorted(pins[farthest][1])[:3])
            self.lines.append(f"{clock:<9} {len(pins):>9} {average:>8.1f} {min(late):>8.1f} {max(late):>8.1f} "
                              f"{distance:>9.1f}  {farthest} ({ports})")
        self.lines.append("The spread is the largest distance of a port register's arrival from the mean of its "
                          "clock's port registers. Scan inputs are left out because scan_en is low.")
        self.figure("port_register_spread", worst)

    def measure_local_gates(self, records):
        sinks = {pin: (clock, region, kind, late) for clock, members in self.sinks.items()
                 for region, pin, kind, late, early in members}
        lines, worst, self.flags = local_gates(records, sinks, "func", self.name)
        self.lines += lines
        slacks = {}
        for gate, check, slack, startpoint in records["enable"]:
            slacks.setdefault(gate, {})[check] = float(slack)
        self.lines.append(f"{'local gate enable':<52} {'setup_ps':>9} {'hold_ps':>9}")
        worst_setup = []
        worst_hold = []
        for region, name, *rest in records["local_gate"]:
            if set(slacks.get(name, {})) != {"setup", "hold"}:
                raise CannotRun(f"no setup and hold path to the enable of {name}")
            worst_setup.append(slacks[name]["setup"])
            worst_hold.append(slacks[name]["hold"])
            self.lines.append(f"{name:<52} {slacks[name]['setup']:>9.1f} {slacks[name]['hold']:>9.1f}")
        self.figure("local_gate_outside_lane", worst)
        self.figure("local_gate_enable_setup_slack", min(worst_setup))
        self.figure("local_gate_enable_hold_slack", min(worst_hold))


class ShiftCorner:
    def __init__(self, name, records, lanes):
        self.name = name
        self.figures = {}
        self.lines = []
        if not records["unannotated"]:
            raise CannotRun("no parasitic annotation count in shift")
        missing = [fields[0] for fields in records["unannotated_clock"]]
        if missing:
            raise CannotRun(f"{len(missing)} clock drivers have no extracted wires in shift, first {missing[0]}")
        sinks = {}
        for clock, region, pin, kind, edge, late, early in records["sink"]:
            if clock != "clk_scan":
                raise CannotRun(f"sink {pin} on clock {clock} in shift")
            sinks.setdefault(region, []).append((kind, float(late), float(early)))
        regions = [f"lane{lane}" for lane in range(lanes)] + ["control", "bus"]
        empty = [region for region in regions if not sinks.get(region)]
        if empty or set(sinks) - set(regions):
            raise CannotRun(f"shift regions {sorted(sinks)}, expected {regions}")

        self.lines.append("INSERTION AND SKEW")
        self.lines.append(f"{'clock':<9} {'region':<9} {'sinks':>6} {'min_ps':>8} {'mean_ps':>8} "
                          f"{'max_ps':>8} {'skew_ps':>8} {'early_ps':>8}")
        everything = [sink for region in regions for sink in sinks[region]]
        for region, members in [("all", everything)] + [(region, sinks[region]) for region in regions]:
            late = [sink[1] for sink in members]
            early = min(sink[2] for sink in members)
            self.lines.append(f"{'clk_scan':<9} {region:<9} {len(late):>6} {min(late):>8.1f} {mean(late):>8.1f} "
                              f"{max(late):>8.1f} {spread(late):>8.1f} {early:>8.1f}")
        late = [sink[1] for sink in everything]
        macros = sum(1 for sink in everything if sink[0] == "macro")
        self.lines.append(f"Sinks are register and macro clock pins ({macros} macro pins). The bus region is "
                          "told by instance name, since every register runs on clk_scan.")
        self.figures[f"clock_insertion_clk_scan_{name}_ps"] = max(late)
        self.figures[f"clock_skew_clk_scan_{name}_ps"] = spread(late)
        self.unannotated = int(records["unannotated"][0][0])

        self.flags = []
        if records["local_gate"]:
            pins = {pin: ("clk_scan", region, kind, float(late))
                    for clock, region, pin, kind, edge, late, early in records["sink"]}
            lines, worst, self.flags = local_gates(records, pins, "shift", name)
            self.lines += lines
            self.figures[f"local_gate_outside_lane_clk_scan_{name}_ps"] = worst


def judge(figures):
    failures = []
    for key, value in figures.items():
        name = re.sub(r"_(ss|ff)_ps$", "", key)
        limit = LIMITS.get("clock_skew" if name.startswith("clock_skew") else name)
        if limit is None:
            continue
        if name.endswith("slack") and value < limit:
            failures.append(f"FAIL {key} {value:.1f} below {limit:.0f}")
        if not name.endswith("slack") and value > limit:
            failures.append(f"FAIL {key} {value:.1f} above {limit:.0f}")
    return failures


def write_report(args, corner, shift, digest, seconds):
    figures = {**corner.figures, **shift.figures}
    failures = judge(figures) + corner.flags + shift.flags
    lines = [f"Clock report at {corner.name.upper()}, modes func and shift",
             f"Layout {args.def_file} (sha256 {digest[:12]})",
             f"Patch {args.patch}" if args.patch else "No patch",
             "Arrivals are rise arrivals in ps on extracted wires, late and early with the 5% derate.",
             "Insertion, skew and spreads use the late arrival.", "",
             f"MODE FUNC, constraints {args.sdc}", ""]
    lines += corner.lines
    lines += ["", f"MODE SHIFT, constraints {args.shift_sdc}", ""]
    lines += shift.lines
    lines += ["", "FIGURES"]
    lines += [f"FIGURE {key} {value:.1f}" for key, value in figures.items()]
    lines += failures
    lines += ["", f"{corner.unannotated} drivers without extracted wires in func and {shift.unannotated} in shift, "
              "none of them on a clock.",
              f"The four sessions took {seconds:.0f} s."]
    (args.work / f"{corner.name}.rpt").write_text("\n".join(lines) + "\n")
    return failures


def main():
    args = parse_arguments()
    start = time.time()
    try:
        for path in [args.def_file, args.sdc, args.shift_sdc, args.tech_lef, args.rules, *args.lef, *args.lib] + \
                ([args.patch] if args.patch else []):
            if not path.is_file():
                raise CannotRun(f"missing file {path}")
        args.def_file = args.def_file.resolve()
        args.sdc = args.sdc.resolve()
        args.shift_sdc = args.shift_sdc.resolve()
        args.patch = args.patch.resolve() if args.patch else None
        args.work.mkdir(parents=True, exist_ok=True)
        args.work = args.work.resolve()
        digest = hashlib.sha256(args.def_file.read_bytes()).hexdigest()
        with concurrent.futures.ThreadPoolExecutor(len(MODES) * len(CORNERS)) as pool:
            sessions = {(mode, corner): pool.submit(run_session, args, mode, corner)
                        for mode in MODES for corner in CORNERS}
            data = {key: session.result() for key, session in sessions.items()}
        corners = [(Corner(corner, read_records(data[("func", corner)]), args.lanes),
                    ShiftCorner(corner, read_records(data[("shift", corner)]), args.lanes)) for corner in CORNERS]
    except CannotRun as problem:
        print(f"clock report cannot run: {problem}")
        print("CLOCK REPORT ERROR")
        return 2

    seconds = time.time() - start
    failures = []
    for corner, shift in corners:
        failures += write_report(args, corner, shift, digest, seconds)
    for corner, shift in corners:
        for key, value in {**corner.figures, **shift.figures}.items():
            print(f"FIGURE {key} {value:.1f}")
    for line in failures:
        print(line)
    print(f"reports in {args.work}, {seconds:.0f} s")
    print("CLOCK REPORT FAIL" if failures else "CLOCK REPORT PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
