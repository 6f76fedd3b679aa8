#!/usr/bin/env python3
"""Scan shift simulation through every chain of the stitched netlist."""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_tcl_settings  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

MARGIN_CYCLES = 64
BENCH_TOP = "scan_shift_tb"
MACRO_CLOCK_PINS = ("rclk", "wclk")
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*")
RESULT = re.compile(r"^SCAN chain (\d+) length (-?\d+) invert ([01]) checked (\d+) mismatches (\d+) unknown (\d+)$")
DONE = re.compile(r"^SCAN DONE (\d+) cycles, (\d+) chains failing$")
PULSES = re.compile(r"^SCAN pulses (\S+) rising (\d+) clocks (\d+) irregular (\d+) unknown (\d+)$")


def fail(message):
    print(f"scan_shift: {message}")
    print("scan_shift: FAIL")
    sys.exit(1)


class ChainError(Exception):
    pass


class Chain:
    def __init__(self):
        self.elements = []
        self.links = []
        self.parity = 0
        self.error = None

    @property
    def flops(self):
        return [name for kind, name in self.elements if kind == "flop"]


def trace_elements(netlist, chains, scan_masters, lockup):
    """Each chain's flops and latches in shift order from scan_in, with the cells on its links."""
    loads = netlist.loads()
    port_of = {netlist.net(port): port for port in netlist.ports}

    def role(master):
        if any(master.startswith(prefix) for prefix in scan_masters):
            return "flop"
        if master == lockup:
            return "latch"
        if master.startswith(("BUF", "HB")):
            return "buffer"
        if master.startswith(("INV", "CKINV")):
            return "inverter"
        return None

    # Repair may put buffers and inverters on a chain, so the next stage is searched through them.
    def next_stages(net, parity, links):
        found = []
        pending = [(net, parity)]
        visited = set()
        while pending:
            net, parity = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            port = port_of.get(net)
            if port and port.startswith("scan_out["):
                found.append(("port", port, parity))
            for inst, pin in loads.get(net, []):
                master, connections = netlist.instances[inst]
                kind = role(master)
                if kind == "flop" and pin == "SI":
                    found.append(("flop", inst, parity))
                elif kind == "latch" and pin == "D":
                    found.append(("latch", inst, parity))
                elif kind in ("buffer", "inverter") and pin == "A" and connections.get("Y"):
                    links.append(inst)
                    pending.append((netlist.net(connections["Y"]), parity ^ (kind == "inverter")))
        return found

    def follow(chain, traced):
        port = f"scan_in[{chain}]"
        if port not in netlist.ports:
            raise ChainError(f"{netlist.path} has no port {port}")
        net = netlist.net(port)
        parity = 0
        visited = set()
        while True:
            stages = next_stages(net, parity, traced.links)
            if len(stages) != 1:
                raise ChainError(f"chain {chain}: {len(stages)} next stages after {len(traced.elements)} elements "
                                 f"(net {net})")
            kind, name, parity = stages[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise ChainError(f"chain {chain} ends at {name}")
                traced.parity = parity
                return
            if name in visited:
                raise ChainError(f"chain {chain} meets {name} twice")
            visited.add(name)
            master, connections = netlist.instances[name]
            output = connections.get("QN" if kind == "flop" else "Q")
            if not output:
                raise ChainError(f"chain {chain}: {name} ({master}) has no output net")
            traced.elements.append((kind, name))
            if kind == "flop":
                parity ^= 1
            net = netlist.net(output)

    traced = []
    for chain in range(chains):
        found = Chain()
        try:
            follow(chain, found)
        except ChainError as error:
            found.error = str(error)
        traced.append(found)
    return traced, role


def trace_chains(netlist, chains, scan_masters, lockup):
    """Each chain's scan flops in order and the number of inversions from scan_in to scan_out."""
    found, role = trace_elements(netlist, chains, scan_masters, lockup)
    for chain in found:
        if chain.error:
            fail(chain.error)
    traced = [(chain.flops, chain.parity) for chain in found]
    on_chain = {name for flops, _ in traced for name in flops}
    outside = [inst for inst, (master, _) in netlist.instances.items() if role(master) == "flop" and inst not in on_chain]
    return traced, outside


# recorded order
def record_name(name):
    """Instance names compare without escapes and the space that closes an escaped name."""
    return name.replace("\\", "").rstrip(" ")


def read_order(path):
    """The recorded shift order, chain by chain; raises ChainError on anything it cannot read."""
    if not path.is_file():
        raise ChainError(f"{path} does not exist")
    lines = path.read_text().splitlines()
    if not lines or lines[0].strip() != "chain,position,instance":
        raise ChainError(f"{path}: header is not 'chain,position,instance'")
    record = {}
    for number, line in enumerate(lines[1:], 2):
        found = re.fullmatch(r"(\d+),(\d+),(.+)", line.rstrip("\r"))
        if not found:
            raise ChainError(f"{path}:{number}: cannot read '{line[:80]}'")
        chain, position, name = int(found.group(1)), int(found.group(2)), found.group(3)
        names = record.setdefault(chain, [])
        if position != len(names):
            raise ChainError(f"{path}:{number}: chain {chain} position {position} follows position {len(names) - 1}")
        names.append(record_name(name))
    if not record:
        raise ChainError(f"{path} records no chain")
    return record


def order_results(traced, record):
    """(name, value, limit, good, note) for each chain's traced elements against the record."""
    results = []
    for chain, found in enumerate(traced):
        names = [record_name(name) for _, name in found.elements]
        recorded = record.get(chain, [])
        same = 0
        while same < min(len(names), len(recorded)) and names[same] == recorded[same]:
            same += 1
        good = same == len(names) == len(recorded) and not found.error
        note = None
        if not good:
            here = names[same] if same < len(names) else "the chain's end"
            there = recorded[same] if same < len(recorded) else "the chain's end"
            note = f"chain {chain} position {same}: traced {here}, recorded {there}"
        results.append((f"scan_chain{chain}_order", same, f"={max(len(names), len(recorded))}", good, note))
    extra = sorted(set(record) - set(range(len(traced))))
    if extra:
        results.append(("scan_order_chains", len(record), f"={len(traced)}", False, f"the record holds chain {extra[0]}"))
    return results


def macro_clock_pins(netlist, master, count):
    """Every clock pin of every macro instance, with its net."""
    pins = []
    for inst, (cell, connections) in sorted(netlist.instances.items()):
        if cell != master:
            continue
        for pin in MACRO_CLOCK_PINS:
            net = connections.get(pin)
            if not net:
                fail(f"{inst} ({master}) has no net on {pin}")
            pins.append((inst, pin, netlist.net(net)))
    expected = count * len(MACRO_CLOCK_PINS)
    if len(pins) != expected:
        fail(f"{len(pins)} clock pins found on {master} instances, expected {expected} ({count} macros)")
    return pins


def write_pulse_probes(path, netlist_path, pins):
    """A module with one pulse counter on each macro clock pin, bound into the bench."""
    lines = [
        f"// Generated by scripts/scan_shift.py from {netlist_path}; not for editing",
        "module scan_shift_macro_clocks (input logic clk, input logic shifting);",
    ]
    for index, (inst, pin, _) in enumerate(pins):
        scope = inst if SIMPLE_NAME.fullmatch(inst) else f"\\{inst} "
        lines.append(f'  scan_shift_pulses #(.Pin("{inst}/{pin}")) pin_{index} (.clk(clk), .shifting(shifting),')
        lines.append(f"    .pin({BENCH_TOP}.dut.{scope}.{pin}));")
    lines += ["endmodule", "", f"bind {BENCH_TOP} scan_shift_macro_clocks macro_clocks (.clk(clk), .shifting(shifting));"]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--models", type=Path, nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--settings", type=Path, required=True, help="flow/settings.tcl")
    parser.add_argument("--simulator", required=True, help="simulator command for the bench top, sources follow")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--macro-clocks", action="store_true",
                        help="also count the rising edges of every macro clock pin in the shift")
    parser.add_argument("--order", type=Path, help="shift order recorded by the clock-tree stage (scan_order.csv)")
    args = parser.parse_args()

    for path in [args.netlist, args.bench, args.settings, *args.models]:
        if not path.is_file():
            fail(f"{path} does not exist")
    settings = read_tcl_settings(args.settings)
    keys = ["scan_chains", "scan_length_spread", "scan_flop_map", "lockup_latch"]
    if args.macro_clocks:
        keys += ["macro_master", "macro_count"]
    for key in keys:
        if key not in settings:
            fail(f"{args.settings} sets no {key}")
    chains = int(settings["scan_chains"])
    spread = float(settings["scan_length_spread"])
    scan_masters = settings["scan_flop_map"][1::2]

    try:
        netlist = Netlist(args.netlist)
    except NetlistError as error:
        fail(str(error))
    traced, outside = trace_chains(netlist, chains, scan_masters, settings["lockup_latch"])
    orders = []
    if args.order:
        try:
            record = read_order(args.order)
        except ChainError as error:
            fail(str(error))
        elements, _ = trace_elements(netlist, chains, scan_masters, settings["lockup_latch"])
        orders = order_results(elements, record)
    lengths = [len(flops) for flops, _ in traced]
    print(f"scan_shift: {args.netlist}: {sum(lengths)} flops in {chains} chains, lengths {' '.join(map(str, lengths))}")

    # macro clock pins
    args.work.mkdir(parents=True, exist_ok=True)
    probes = []
    pins = []
    if args.macro_clocks:
        pins = macro_clock_pins(netlist, settings["macro_master"], int(settings["macro_count"]))
        probe_file = args.work / "macro_clocks.sv"
        write_pulse_probes(probe_file, args.netlist, pins)
        probes = [str(probe_file)]
        print(f"scan_shift: {len(pins)} clock pins on {len(pins) // len(MACRO_CLOCK_PINS)} {settings['macro_master']} "
              f"instances, counted in {probe_file}")

    # simulation
    cycles = max(lengths) + MARGIN_CYCLES
    log = args.work / "scan_shift.log"
    command = shlex.split(args.simulator) + [str(args.bench), str(args.netlist), *map(str, args.models), *probes,
                                             f"+cycles={cycles}"]
    (args.work / "scan_shift.cmd").write_text(shlex.join(command) + "\n")
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    except OSError as error:
        fail(f"simulator did not start: {error}")
    log.write_text(run.stdout)
    if run.returncode != 0:
        print("\n".join(run.stdout.splitlines()[-15:]))
        fail(f"simulator exited with {run.returncode}, log {log}")

    measured = {}
    pulses = {}
    done = None
    for line in run.stdout.splitlines():
        if not line.startswith("SCAN "):
            continue
        result = RESULT.match(line)
        finished = DONE.match(line)
        counted = PULSES.match(line)
        if result:
            chain, length, invert, checked, mismatches, unknown = map(int, result.groups())
            measured[chain] = (length, invert, checked, mismatches + unknown)
        elif finished:
            done = int(finished.group(1))
        elif counted and args.macro_clocks:
            if counted.group(1) in pulses:
                fail(f"{log} reports {counted.group(1)} twice")
            pulses[counted.group(1)] = tuple(map(int, counted.groups()[1:]))
        else:
            fail(f"unparsed line in {log}: {line}")
    if done != cycles or sorted(measured) != list(range(chains)):
        fail(f"{log} reports {len(measured)} chains and {done} cycles, expected {chains} and {cycles}")
    labels = [f"{inst}/{pin}" for inst, pin, _ in pins]
    if sorted(pulses) != sorted(labels):
        missing = sorted(set(labels) - set(pulses))
        fail(f"{log} reports {len(pulses)} of {len(labels)} macro clock pins"
             + (f", none for {missing[0]}" if missing else ""))
    if pins and not any(pulses[label][0] for label in labels):
        fail(f"no rising edge on any macro clock pin in {log}")

    # results
    print(f"scan_shift: {cycles} shift cycles, each chain checked over the cycles after its length")
    misses = 0

    def result(name, value, limit, good):
        nonlocal misses
        misses += not good
        print(f"{name} {value} {limit} {'PASS' if good else 'FAIL'}")

    for chain, (flops, parity) in enumerate(traced):
        length, invert, checked, bad = measured[chain]
        result(f"scan_chain{chain}_length", length, f"={len(flops)}", length == len(flops))
        result(f"scan_chain{chain}_invert", invert, f"={parity}", length >= 0 and invert == parity)
        result(f"scan_chain{chain}_bad_bits", bad, "=0", length >= 0 and bad == 0 and checked >= MARGIN_CYCLES)
    simulated = [measured[chain][0] for chain in range(chains)]
    mean = sum(simulated) / chains
    difference = max(simulated) - min(simulated)
    result("scan_length_spread_pct", f"{100 * difference / mean if mean > 0 else 0:.1f}", f"<={100 * spread:.0f}",
           mean > 0 and difference <= max(1, spread * mean))
    result("scan_flops_outside_chains", len(outside), "=0", not outside)
    if outside:
        print(f"scan_shift: outside every chain, such as {outside[0]}")
    for name, value, limit, good, note in orders:
        result(name, value, limit, good)
        if note:
            print(f"scan_shift: {note}")

    # Each macro clock pin must rise once in every shift clock and never show X or Z in the window.
    if pins:
        print(f"scan_shift: rising edges of each macro clock pin over the {cycles} shift clocks")
        clocks = sorted({pulses[label][1] for label in labels})
        result("scan_macro_window_clocks", "/".join(map(str, clocks)), f"={cycles}", clocks == [cycles])
        for (inst, pin, net), label in zip(pins, labels):
            rising, _, irregular, unknown = pulses[label]
            result(f"scan_pulses:{label}", rising, f"={cycles}", rising == cycles and irregular == 0 and unknown == 0)
            if irregular or unknown:
                print(f"scan_shift: {label} (net {net}) rose {rising} times, {irregular} shift clocks without "
                      f"exactly one rising edge, {unknown} unknown values")

    print(f"scan_shift: {'PASS' if misses == 0 else 'FAIL'} ({misses} misses), log {log}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
