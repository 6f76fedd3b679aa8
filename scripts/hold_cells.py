#!/usr/bin/env python3
"""Hold cells of a final netlist by endpoint, repair stage, launch-capture clock parting and master."""

import argparse
import csv
import math
import re
import sys
from collections import Counter
from pathlib import Path

from check_floorplan import read_lef, read_tcl_settings
from netlist import Netlist, NetlistError

PREFIXED = re.compile(r"hold_(\w+?)_(\d+)")
UNPREFIXED = re.compile(r"hold(\d+)")
PASS_THROUGH = ("BUF", "INV", "HB", "CKINV")
TOTAL_LIMIT = 3000
SCAN_INPUT_REDUCTION = 5
UNATTRIBUTED = "unattributed"
SUMMARY_LINE = re.compile(r"hold_cells_\w+(?: \S+)* \d+")


class HoldCellError(Exception):
    pass


def fail(message):
    print(f"hold_cells: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def base_name(master):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)


# stage files

def stage_instances(path):
    """Instance names of a DEF (COMPONENTS section) or of a flat Verilog netlist."""
    if not path.is_file():
        raise HoldCellError(f"stage file {path} does not exist")
    if path.suffix == ".def":
        text = path.read_text()
        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise HoldCellError(f"{path}: no COMPONENTS section")
        names = re.findall(r"^\s*-\s+(\S+)\s+\S+", section.group(2), re.M)
        if len(names) != int(section.group(1)):
            raise HoldCellError(f"{path}: COMPONENTS declares {section.group(1)} cells, {len(names)} read")
        return {name.replace("\\", "") for name in names}
    if path.suffix == ".v":
        return set(Netlist(path).instances)
    raise HoldCellError(f"stage file {path} is neither .def nor .v")


def parse_pairs(values, option, separator="="):
    pairs = []
    for value in values or []:
        key, found, rest = value.partition(separator)
        if not found or not key or not rest:
            raise HoldCellError(f"{option} {value}: expected NAME{separator}VALUE")
        pairs.append((key, rest))
    return pairs


def parse_splits(values):
    splits = {}
    for stage, spec in parse_pairs(values, "--split"):
        parts = []
        for item in spec.split(","):
            found = re.fullmatch(r"(\w+):(\d+)", item)
            if not found:
                raise HoldCellError(f"--split {stage}: cannot read '{item}'")
            parts.append((found.group(1), int(found.group(2))))
        if stage in splits:
            raise HoldCellError(f"--split {stage} given twice")
        splits[stage] = parts
    return splits


def assign_stages(holds, stage_files, splits):
    """Stage of every hold cell: its own prefix, else the first stage file that holds it."""
    stages = {}
    unprefixed = {}
    for name, number in holds.items():
        found = PREFIXED.fullmatch(name)
        if found:
            stages[name] = found.group(1)
        else:
            unprefixed[name] = number

    remaining = dict(unprefixed)
    by_stage = {}
    for stage, path in stage_files:
        if stage in by_stage:
            raise HoldCellError(f"--stage {stage} given twice")
        names = stage_instances(Path(path))
        by_stage[stage] = [name for name in remaining if name in names]
        for name in by_stage[stage]:
            del remaining[name]
    for name in remaining:
        stages[name] = UNATTRIBUTED

    for stage, names in by_stage.items():
        if stage not in splits:
            for name in names:
                stages[name] = stage
            continue
        parts = splits[stage]
        total = sum(count for _, count in parts)
        if total != len(names):
            raise HoldCellError(f"--split {stage} sums to {total}, but {len(names)} unprefixed cells "
                                f"belong to stage {stage}")
        ordered = sorted(names, key=lambda name: unprefixed[name])
        start = 0
        for sub_stage, count in parts:
            for name in ordered[start:start + count]:
                stages[name] = sub_stage
            start += count
    unknown = set(splits) - set(by_stage)
    if unknown:
        raise HoldCellError(f"--split names stages without a --stage file: {' '.join(sorted(unknown))}")
    return stages


# netlist connectivity

def expand_buses(netlist, text, masters):
    """Bit connections of the instances whose pins take a concatenation, MSB first."""
    for name, (master, connections) in netlist.instances.items():
        if None not in connections.values():
            continue
        escaped = re.escape(name) if re.fullmatch(r"[A-Za-z_][\w$]*", name) else r"\\" + re.escape(name) + r"\s"
        found = re.search(rf"\b{re.escape(master)}\s+{escaped}\s*\((.*?)\)\s*;", text, re.S)
        if not found:
            raise HoldCellError(f"cannot find the statement of {name} ({master}) again")
        for pin, body in re.findall(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", found.group(1), re.S):
            if connections.get(pin, "") is not None:
                raise HoldCellError(f"{name}: pin {pin} read twice")
            bits = [part.strip() for part in body.split(",")]
            for position, net in enumerate(bits):
                bit_pin = f"{pin}[{len(bits) - 1 - position}]"
                if bit_pin not in masters[master]["pins"]:
                    raise HoldCellError(f"{name}: {master} has no pin {bit_pin}")
                if re.fullmatch(r"\d*'[bhd][0-9a-fA-FxXzZ]+", net):
                    continue
                connections[bit_pin] = net.lstrip("\\").strip()
            del connections[pin]
        if None in connections.values():
            raise HoldCellError(f"{name}: a concatenation is left unread")


def pin_directions(netlist, masters):
    """Direction of every connected pin, from the kit's and the macro's LEF."""
    directions = {}
    for name, (master, connections) in netlist.instances.items():
        if master not in directions:
            if master not in masters:
                raise HoldCellError(f"master {master} of {name} is in no LEF file")
            directions[master] = {pin: data["direction"] for pin, data in masters[master]["pins"].items()}
        for pin in connections:
            direction = directions[master].get(pin)
            if direction not in ("INPUT", "OUTPUT"):
                raise HoldCellError(f"pin {pin} of {master} ({name}) has direction '{direction or 'none'}'")
    return directions


class Graph:
    def __init__(self, netlist, directions, settings):
        self.netlist = netlist
        self.instances = netlist.instances
        self.directions = directions
        self.macro_master = settings["macro_master"]
        self.scan_masters = set(settings["scan_flop_map"][1::2])
        self.drivers = {}
        self.loads = {}
        self.output_ports = {}
        for name, kind in netlist.ports.items():
            net = netlist.net(name)
            if kind == "input":
                self.set_driver(net, ("port", name))
            elif kind == "output":
                self.output_ports.setdefault(net, []).append(name)
            else:
                raise HoldCellError(f"port {name} is {kind}")
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                net = netlist.net(net)
                if directions[master][pin] == "OUTPUT":
                    self.set_driver(net, (name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.clock_paths = {}

    def set_driver(self, net, driver):
        if net in self.drivers:
            raise HoldCellError(f"net {net} has two drivers, {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def master(self, name):
        return self.instances[name][0]

    def pins(self, name, direction):
        master, connections = self.instances[name]
        return [pin for pin in connections if self.directions[master][pin] == direction]

    def single(self, name, direction):
        pins = self.pins(name, direction)
        if len(pins) != 1:
            raise HoldCellError(f"{name} ({self.master(name)}) has {len(pins)} connected {direction.lower()} pins")
        return self.netlist.net(self.instances[name][1][pins[0]])

    def input_net(self, name, pin):
        return self.netlist.net(self.instances[name][1][pin])

    def is_pass_through(self, name):
        return base_name(self.master(name)).startswith(PASS_THROUGH)

    def is_clock_gate(self, name):
        return base_name(self.master(name)).startswith("ICG")

    def is_register(self, name):
        """Flop or latch: a kit cell with a clock input that is no clock gate."""
        master = self.master(name)
        return (master != self.macro_master and not self.is_clock_gate(name)
                and self.directions[master].get("CLK") == "INPUT")

    def sink_class(self, name, pin):
        master = self.master(name)
        if master == self.macro_master:
            return "macro_pin"
        if self.is_register(name) or self.is_clock_gate(name):
            if pin == "CLK":
                return "clock_pin"
            if pin == "SI" and base_name(master) in self.scan_masters:
                return "scan_input"
            return "data_input"
        return "logic"

    def clock_path(self, register):
        """Drivers from the register's clock pin up to a port: leaf first, through buffers and clock gates."""
        net = self.input_net(register, "CLK")
        if net in self.clock_paths:
            return self.clock_paths[net]
        path = []
        seen = set()
        while True:
            driver = self.drivers.get(net)
            if driver is None:
                raise HoldCellError(f"clock net {net} above {register} has no driver")
            if driver[0] == "port":
                path.append(("port", driver[1]))
                break
            cell = driver[0]
            if cell in seen:
                raise HoldCellError(f"clock path of {register} loops at {cell}")
            seen.add(cell)
            path.append(("cell", cell))
            if self.is_clock_gate(cell):
                net = self.input_net(cell, "CLK")
            elif self.is_pass_through(cell):
                net = self.single(cell, "INPUT")
            else:
                break
        self.clock_paths[self.input_net(register, "CLK")] = path
        return path


# classification

def chain_sinks(graph, cell, holds):
    sinks = []
    stack = [cell]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            raise HoldCellError(f"hold cells loop at {current}")
        seen.add(current)
        net = graph.single(current, "OUTPUT")
        for load in graph.loads.get(net, []):
            if load[0] in holds:
                stack.append(load[0])
            else:
                sinks.append(load)
        for port in graph.output_ports.get(net, []):
            sinks.append(("port", port))
    return sinks


def launch_of(graph, cell, holds):
    """Register that launches into the chain, through hold cells, buffers and inverters."""
    current = cell
    seen = set()
    while True:
        if current in seen:
            raise HoldCellError(f"path into {cell} loops at {current}")
        seen.add(current)
        net = graph.single(current, "INPUT")
        driver = graph.drivers.get(net)
        if driver is None:
            raise HoldCellError(f"input net {net} of {current} has no driver")
        if driver[0] == "port":
            return "port", None
        source = driver[0]
        if source in holds or graph.is_pass_through(source):
            current = source
            continue
        if graph.is_register(source):
            return "register", source
        if graph.master(source) == graph.macro_master:
            return "macro", source
        return "logic", None


def parting(graph, launch, capture):
    capture_path = graph.clock_path(capture)
    launch_path = graph.clock_path(launch)
    if capture_path[-1] != launch_path[-1]:
        return "other_clock", None
    if capture_path[0] == launch_path[0]:
        return "same_leaf", 0
    shared = set(launch_path)
    depth = next(index for index, node in enumerate(capture_path) if node in shared)
    gated = any(node[0] == "cell" and graph.is_clock_gate(node[1]) for node in capture_path[depth:])
    return ("same_gate" if gated else "higher"), depth


PARTING_ORDER = ("same_leaf", "same_gate", "higher", "other_clock")


def classify(graph, holds, stages):
    rows = []
    for cell in sorted(holds, key=lambda name: (stages[name], holds[name], name)):
        sinks = chain_sinks(graph, cell, holds)
        if not sinks:
            raise HoldCellError(f"hold cell {cell} drives nothing")
        classes = {"output_port" if sink[0] == "port" else graph.sink_class(*sink) for sink in sinks}
        endpoint = classes.pop() if len(classes) == 1 else "mixed"

        kind, launch = launch_of(graph, cell, holds)
        launch_name = launch if kind == "register" else kind
        captures = sorted({sink[0] for sink in sinks
                           if sink[0] != "port" and graph.is_register(sink[0]) and sink[1] != "CLK"})
        part, depth = "-", None
        if endpoint in ("scan_input", "data_input") and captures:
            if kind != "register":
                part = "n/a"
            else:
                # With several captures the highest parting governs the skew, so it stands for the cell.
                results = [parting(graph, launch, capture) for capture in captures]
                part = max((result[0] for result in results), key=PARTING_ORDER.index)
                depths = [result[1] for result in results if result[0] == part and result[1] is not None]
                depth = max(depths) if depths else None
        rows.append({
            "name": cell,
            "master": graph.master(cell),
            "stage": stages[cell],
            "endpoint": endpoint,
            "endpoint_pins": " ".join(f"{sink[0]}/{sink[1]}" if sink[0] != "port" else sink[1]
                                      for sink in sorted(sinks)),
            "launch": launch_name,
            "parting": part,
            "parting_depth": "-" if depth is None else depth,
        })
    return rows


# summary

def summary_lines(rows, netlist_path):
    lines = [f"# Generated by scripts/hold_cells.py from {netlist_path}; not for editing"]
    lines.append(f"hold_cells_total {len(rows)}")
    for name, counter in (("endpoint", Counter(row["endpoint"] for row in rows)),
                          ("stage", Counter(row["stage"] for row in rows))):
        for key, count in sorted(counter.items()):
            lines.append(f"hold_cells_{name} {key} {count}")
    for (endpoint, stage), count in sorted(Counter((row["endpoint"], row["stage"]) for row in rows).items()):
        lines.append(f"hold_cells_endpoint_stage {endpoint} {stage} {count}")
    registers = [row for row in rows if row["parting"] != "-"]
    for (endpoint, launch), count in sorted(Counter(
            (row["endpoint"], "register" if row["launch"] not in ("logic", "port", "macro") else row["launch"])
            for row in registers).items()):
        lines.append(f"hold_cells_launch {endpoint} {launch} {count}")
    for (endpoint, part), count in sorted(Counter((row["endpoint"], row["parting"]) for row in registers).items()):
        lines.append(f"hold_cells_parting {endpoint} {part} {count}")
    for (part, depth), count in sorted(Counter((row["parting"], row["parting_depth"]) for row in registers
                                               if row["parting_depth"] != "-").items()):
        lines.append(f"hold_cells_parting_depth {part} {depth} {count}")
    for master, count in sorted(Counter(row["master"] for row in rows).items()):
        lines.append(f"hold_cells_master {master} {count}")
    return lines


def read_summary(path):
    if not path.is_file():
        raise HoldCellError(f"baseline {path} does not exist")
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if not SUMMARY_LINE.fullmatch(text):
            raise HoldCellError(f"{path}:{number}: cannot read '{text}'")
        words = text.split()
        values[" ".join(words[:-1])] = int(words[-1])
    if "hold_cells_total" not in values:
        raise HoldCellError(f"{path}: no hold_cells_total line")
    if "hold_cells_endpoint scan_input" not in values:
        raise HoldCellError(f"{path}: no hold_cells_endpoint scan_input line")
    return values


def check_limits(rows, baseline):
    results = [("hold_cells_total", len(rows), TOTAL_LIMIT)]
    endpoints = Counter(row["endpoint"] for row in rows)
    baseline_endpoints = {key.split()[1]: value for key, value in baseline.items()
                          if key.startswith("hold_cells_endpoint ")}
    for endpoint in sorted(set(endpoints) | set(baseline_endpoints)):
        limit = baseline_endpoints.get(endpoint, 0)
        if endpoint == "scan_input":
            limit = math.floor(limit / SCAN_INPUT_REDUCTION)
        results.append((f"hold_cells_endpoint_{endpoint}", endpoints.get(endpoint, 0), limit))
    lines = [f"{name} {value} {limit} {'PASS' if value <= limit else 'FAIL'}" for name, value, limit in results]
    return lines, all(value <= limit for _, value, limit in results)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True, help="final flat Verilog netlist")
    parser.add_argument("--settings", type=Path, required=True)
    parser.add_argument("--tech", type=Path, required=True, help="tech.tcl of the technology set-up")
    parser.add_argument("--stage", action="append", help="NAME=PATH of an earlier stage's DEF or netlist, in flow order")
    parser.add_argument("--split", action="append", help="STAGE=SUB1:N1,SUB2:N2,... in creation order")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--baseline", type=Path, help="committed summary to check against")
    parser.add_argument("--limits", action="store_true", help="check the limits against --baseline")
    args = parser.parse_args()

    try:
        if args.limits != bool(args.baseline):
            raise HoldCellError("--limits and --baseline go together")
        for path in (args.netlist, args.settings, args.tech):
            if not path.is_file():
                raise HoldCellError(f"{path} does not exist")
        baseline = read_summary(args.baseline) if args.limits else None
        settings = read_tcl_settings(args.settings)
        for key in ("macro_master", "scan_flop_map"):
            if key not in settings:
                raise HoldCellError(f"{args.settings} sets no {key}")
        tech = {}
        for line in args.tech.read_text().splitlines():
            found = re.fullmatch(r"set tech\((\S+)\) (\{.*\}|\S+)", line.strip())
            if found:
                tech[found.group(1)] = found.group(2).strip("{}").split()
        if "lef" not in tech:
            raise HoldCellError(f"{args.tech} names no LEF files")
        masters, _ = read_lef(tech["lef"])

        stage_files = parse_pairs(args.stage, "--stage")
        splits = parse_splits(args.split)

        netlist = Netlist(args.netlist)
        expand_buses(netlist, args.netlist.read_text(), masters)
        directions = pin_directions(netlist, masters)
        graph = Graph(netlist, directions, settings)

        holds = {}
        for name in netlist.instances:
            found = PREFIXED.fullmatch(name) or UNPREFIXED.fullmatch(name)
            if found:
                holds[name] = int(found.groups()[-1])
        if not holds:
            raise HoldCellError(f"{args.netlist} holds no hold cells")
        spares = [name for name in holds if name.startswith("spare_")]
        if spares:
            raise HoldCellError(f"spare cells taken for hold cells: {' '.join(spares[:5])}")

        stages = assign_stages(holds, stage_files, splits)
        rows = classify(graph, holds, stages)
    except (HoldCellError, NetlistError, OSError, KeyError) as error:
        fail(str(error))
    if any(row["name"].startswith("spare_") for row in rows) or len(rows) != len(holds):
        fail("the report lost or gained hold cells")

    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "hold_cells.csv", "w", newline="") as handle:
        handle.write(f"# Generated by scripts/hold_cells.py from {args.netlist}; not for editing\n")
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    lines = summary_lines(rows, args.netlist)
    (args.out / "hold_cells.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))
    print(f"hold_cells: report in {args.out}")

    if args.limits:
        check, passed = check_limits(rows, baseline)
        print("\n".join(check))
        if not passed:
            fail(f"hold cells over the limits of {args.baseline}")
        print("hold_cells: PASS")


if __name__ == "__main__":
    main()
