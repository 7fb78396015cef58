import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("local_gates.tcl")
LANE_GATE = re.compile(r"^gen_lane\[(\d+)\]\.u_lane_gate\.")
CONTROL_GATE = re.compile(r"^u_ctrl_gate\.")
DIVIDE_GATE = re.compile(r"^u_sm_gate\.")
LANE = re.compile(r"^gen_lane\[(\d+)\]\.")
NAME = r"\S+"
NUMBER = r"-?\d+\.\d+"
RECORDS = {
    "gate": [NAME, NAME, NAME, NAME, NUMBER, NUMBER, NUMBER],
    "gate_load": [NAME, "buffer|gate|cell|register|macro", NAME, NAME, NAME],
    "net": [NAME, "port|buffer|gate|cell|register|macro", NAME, NAME],
    "load": [NAME, "port|buffer|gate|cell|register|macro", NAME, NAME, NAME],
    "end": [],
}


class CannotRun(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Place of every local clock gate in the routed clock trees")
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--tech-lef", required=True, type=Path)
    parser.add_argument("--lef", required=True, nargs="+", type=Path)
    parser.add_argument("--lib", required=True, nargs="+", type=Path, help="Liberty files")
    parser.add_argument("--lanes", required=True, type=int)
    parser.add_argument("--levels", type=int, default=1, help="buffers above a leaf that a local gate may hang")
    parser.add_argument("--require-gates", action="store_true", help="a layout without local gates fails")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    return parser.parse_args()


def run_session(args):
    data = args.work / "local_gates.dat"
    log = args.work / "local_gates.log"
    data.unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.update({
        "LOCAL_GATE_DEF": str(args.def_file),
        "LOCAL_GATE_TECH_LEF": str(args.tech_lef),
        "LOCAL_GATE_LEFS": " ".join(str(lef) for lef in args.lef),
        "LOCAL_GATE_LIBS": " ".join(str(lib) for lib in args.lib),
        "LOCAL_GATE_DATA": str(data),
    })
    command = ["openroad", "-no_splash", "-exit", str(SCRIPT)]
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the OpenROAD run timed out after {args.timeout} s")
        except FileNotFoundError:
            raise CannotRun("openroad not found")
    errors = [line for line in log.read_text(errors="replace").splitlines()
              if "[ERROR" in line or line.startswith("Error")]
    if result.returncode != 0 or errors:
        raise CannotRun(f"the OpenROAD run failed ({errors[0] if errors else f'exit code {result.returncode}'}), "
                        f"see {log}")
    if not data.is_file():
        raise CannotRun(f"the OpenROAD run wrote no {data}")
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


class ClockNetwork:
    def __init__(self, records, lanes, levels):
        self.levels = levels
        self.driver = {}
        self.loads = {}
        self.output = {}
        self.inputs = {}
        for net, kind, inst, master in records["net"]:
            self.driver[net] = (kind, inst, master)
            self.output[inst] = net
            self.loads[net] = []
        for net, kind, inst, master, pin in records["load"]:
            self.loads[net].append((kind, inst, master, pin))
            self.inputs.setdefault(inst, []).append(net)

        self.gates = {name: (cell, clock, output, float(x), float(y), float(reach))
                      for name, cell, clock, output, x, y, reach in records["gate"]}
        self.gate_loads = {}
        for gate, kind, inst, master, pin in records["gate_load"]:
            self.gate_loads.setdefault(gate, []).append((kind, inst, master, pin))
        self.regional = {}
        for name in self.gates:
            lane = LANE_GATE.match(name)
            if lane:
                self.regional[name] = f"lane{lane.group(1)}"
            elif CONTROL_GATE.match(name):
                self.regional[name] = "control"
            elif DIVIDE_GATE.match(name):
                self.regional[name] = "clk_sm"
        expected = sorted([f"lane{lane}" for lane in range(lanes)] + ["control", "clk_sm"])
        if sorted(self.regional.values()) != expected:
            raise CannotRun(f"regional gates {sorted(self.regional.values())}, expected {expected}")
        self.local = sorted(set(self.gates) - set(self.regional))

        # Each net below a regional gate, through buffers, carries its region and its role: the
        # gate's own output, a trunk pad's output or a net of the tree builder's.
        self.region = {}
        for name, region in self.regional.items():
            start = self.gates[name][2]
            if start not in self.loads:
                raise CannotRun(f"the output of {name} is no clock net")
            pending = [start]
            while pending:
                net = pending.pop()
                kind, inst, master = self.driver[net]
                role = "gate" if kind == "gate" else "pad" if inst.startswith("pad_") else "tree"
                self.region[net] = (region, role)
                pending += [self.output[inst] for kind, inst, master, pin in self.loads[net]
                            if kind == "buffer" and inst in self.output]

        # Trunk and branch nets lead to a lane or control gate's clock pin through buffers and the root
        # muxes.
        self.trunk = set()
        pending = [self.gates[name][1] for name, region in self.regional.items() if region != "clk_sm"]
        while pending:
            net = pending.pop()
            if net in self.trunk or net not in self.driver:
                continue
            self.trunk.add(net)
            kind, inst, master = self.driver[net]
            if kind in ("buffer", "cell"):
                pending += self.inputs.get(inst, [])

    def depth(self, net, seen=()):
        """Buffer levels from a net down to its nearest register or macro, None where it reaches none."""
        loads = self.loads.get(net, [])
        if any(kind in ("register", "macro") for kind, inst, master, pin in loads):
            return 0
        below = [self.depth(self.output[inst], seen + (net,)) for kind, inst, master, pin in loads
                 if kind == "buffer" and inst in self.output and self.output[inst] not in seen]
        below = [depth for depth in below if depth is not None]
        return min(below) + 1 if below else None

    def faults(self, name):
        cell, clock, output, x, y, reach = self.gates[name]
        found = []
        lane = LANE.match(name)
        home = f"lane{lane.group(1)}" if lane else None
        if home is None:
            found.append("lies outside every lane")

        loads = self.gate_loads.get(name, [])
        if not loads:
            found.append("drives no register")
        for kind, inst, master, pin in loads:
            if kind != "register" or pin != "CLK":
                found.append(f"drives {inst}/{pin} ({master}), which is no register clock pin")

        if clock == "-":
            found.append("has no clock")
        elif clock in self.trunk:
            found.append(f"hangs on the trunk or branch net {clock}")
        elif clock in self.region:
            region, role = self.region[clock]
            if region != home:
                found.append(f"hangs on {clock} in the {region} tree")
            elif role == "gate":
                found.append(f"hangs on {clock}, the output of its lane gate")
            elif role == "pad":
                found.append(f"hangs on {clock}, the output of a trunk pad")
            else:
                kinds = {kind for kind, inst, master, pin in self.loads[clock]}
                depth = self.depth(clock)
                if "register" in kinds:
                    found.append(f"hangs on the leaf net {clock}, beside registers")
                elif "macro" in kinds:
                    found.append(f"hangs on the macro clock net {clock}")
                elif depth is None:
                    found.append(f"hangs on {clock}, which reaches no leaf")
                elif depth > self.levels:
                    found.append(f"hangs on {clock}, {depth} buffers above the nearest leaf, more than {self.levels}")
        elif clock in self.loads:
            kind, inst, master = self.driver[clock]
            where = f"behind the gate {inst}" if kind == "gate" else "outside the gated regions"
            found.append(f"hangs on the clock net {clock} {where}")
        else:
            found.append(f"hangs on {clock}, which is no clock net")
        return found


def main():
    args = parse_arguments()
    try:
        for path in [args.def_file, args.tech_lef, *args.lef, *args.lib]:
            if not path.is_file():
                raise CannotRun(f"missing file {path}")
        args.def_file = args.def_file.resolve()
        args.work.mkdir(parents=True, exist_ok=True)
        args.work = args.work.resolve()
        network = ClockNetwork(read_records(run_session(args)), args.lanes, args.levels)
    except CannotRun as problem:
        print(f"local gate check cannot run: {problem}")
        print("LOCAL GATES ERROR")
        return 2

    print(f"Layout {args.def_file}")
    print(f"{'local gate':<52} {'cell':<24} {'flops':>5} {'reach_um':>8}  clock net (driver)")
    failures = []
    for name in network.local:
        cell, clock, output, x, y, reach = network.gates[name]
        flops = sum(1 for load in network.gate_loads.get(name, []) if load[0] == "register")
        driver = network.driver[clock][1] if clock in network.driver else "-"
        print(f"{name:<52} {cell:<24} {flops:>5} {reach:>8.1f}  {clock} ({driver})")
        failures += [f"FAIL {name} {fault}" for fault in network.faults(name)]
    if args.require_gates and not network.local:
        failures.append("FAIL no local gate in the layout")
    print(f"Regional gates: {len(network.regional)}, trunk and branch nets: {len(network.trunk)}, "
          f"nets below the regional gates: {len(network.region)}.")
    print(f"FIGURE local_gates {len(network.local)}")
    print(f"FIGURE local_gate_faults {len(failures)}")
    for line in failures:
        print(line)
    print("LOCAL GATES FAIL" if failures else "LOCAL GATES PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
