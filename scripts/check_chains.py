#!/usr/bin/env python3
"""Hold the scan chains of a final netlist and its DEF to the chain rules and the recorded order."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_tcl_settings  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402
from scan_shift import ChainError, order_results, read_order, record_name, trace_elements  # noqa: E402

SETTINGS = ("scan_chains", "scan_length_spread", "scan_flop_map", "lockup_latch", "scan_ring_chain",
            "scan_ring_clock", "sync_first_stage", "scan_chain_limit", "scan_port_reach")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "L"}
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class DefError(Exception):
    pass


def read_def(path):
    """Header lines, component masters and origins and port positions of a DEF, up to its nets."""
    if not path.is_file():
        raise DefError(f"{path} does not exist")
    header = {}
    components = {}
    pins = {}
    section = None
    statement = ""
    done = set()
    with path.open() as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN"):
                    header[words[0]] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    header["UNITS"] = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                elif words[0] in ("NETS", "SPECIALNETS") and {"COMPONENTS", "PINS"} <= done:
                    break
                continue
            if words[:2] == ["END", section]:
                done.add(section)
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parts = statement.split()
            statement = ""
            if len(parts) < 3 or parts[0] != "-":
                raise DefError(f"{path}:{number}: cannot read the {section} statement ending here")
            placed = PLACEMENT.search(" ".join(parts))
            origin = (int(placed.group(1)), int(placed.group(2))) if placed else None
            if section == "COMPONENTS":
                components[record_name(parts[1])] = (parts[1], parts[2], origin)
            else:
                pins[parts[1]] = origin
    missing = [name for name in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS") if name not in header]
    if missing or {"COMPONENTS", "PINS"} - done:
        raise DefError(f"{path}: no {', '.join(missing + sorted({'COMPONENTS', 'PINS'} - done))}")
    return header, components, pins


def clock_ports(netlist):
    """The port that clocks each net, traced back through buffers, inverters and clock gates."""
    inputs = {netlist.net(port): port for port, kind in netlist.ports.items() if kind == "input"}
    drivers = {}
    for inst, (master, connections) in netlist.instances.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                drivers[netlist.net(net)] = inst
    found = {}

    def port(net):
        path = []
        for _ in range(64):
            if net in found:
                break
            if net in inputs:
                found[net] = inputs[net]
                break
            path.append(net)
            inst = drivers.get(net)
            if inst is None:
                found[net] = ""
                break
            master, connections = netlist.instances[inst]
            if master.startswith("ICG"):
                pins = ["CLK"]
            else:
                pins = [pin for pin in connections if pin not in OUTPUT_PINS]
            if len(pins) != 1 or not connections.get(pins[0]):
                found[net] = ""
                break
            net = netlist.net(connections[pins[0]])
        result = found.get(net, "")
        for step in path:
            found[step] = result
        return result

    return port


def verilog_name(name):
    return name if SIMPLE_NAME.fullmatch(name) else f"\\{name} "


class Report:
    def __init__(self, path, quiet=False):
        self.lines = []
        self.misses = []
        self.path = path
        self.quiet = quiet

    def note(self, text):
        self.say(f"check_chains: {text}")

    def say(self, text):
        self.lines.append(text)
        if not self.quiet:
            print(text)

    def result(self, name, value, limit, good):
        if not good:
            self.misses.append(name)
        self.say(f"{name} {value} {limit} {'PASS' if good else 'FAIL'}")

    def close(self):
        self.say(f"check_chains: {'PASS' if not self.misses else 'FAIL'} ({len(self.misses)} misses)")
        self.path.parent.mkdir(parents=True, exist_ok=True)
        self.path.write_text("\n".join(self.lines) + "\n")


def check(netlist_path, def_path, settings_path, order_path, report):
    report.note(f"netlist {netlist_path}, DEF {def_path}, order {order_path}")

    # inputs
    if not settings_path.is_file():
        report.result("scan_settings", "missing", "=read", False)
        return
    settings = read_tcl_settings(settings_path)
    missing = [key for key in SETTINGS if key not in settings]
    if missing:
        report.result("scan_settings", f"no_{missing[0]}", "=read", False)
        return
    try:
        netlist = Netlist(netlist_path)
    except (OSError, NetlistError) as error:
        report.note(str(error))
        report.result("scan_netlist", "unread", "=read", False)
        return
    chains = int(settings["scan_chains"])
    ring_chain = int(settings["scan_ring_chain"])
    ring_clock = settings["scan_ring_clock"]
    lockup = settings["lockup_latch"]
    sync_first = re.compile(settings["sync_first_stage"])
    traced, _ = trace_elements(netlist, chains, settings["scan_flop_map"][1::2], lockup)

    # chains and ports
    scan_in = sorted(port for port in netlist.ports if re.fullmatch(r"scan_in\[\d+\]", port))
    scan_out = sorted(port for port in netlist.ports if re.fullmatch(r"scan_out\[\d+\]", port))
    report.result("scan_chains", f"{len(scan_in)}/{len(scan_out)}", f"={chains}/{chains}",
                  len(scan_in) == len(scan_out) == chains)
    for chain, found in enumerate(traced):
        if found.error:
            report.note(found.error)
        report.result(f"scan_chain{chain}_path", "broken" if found.error else f"scan_out[{chain}]",
                      f"=scan_out[{chain}]", not found.error)

    # lengths
    limit = int(settings["scan_chain_limit"])
    lengths = [len(found.flops) for found in traced]
    for chain, length in enumerate(lengths):
        report.result(f"scan_chain{chain}_length", length, f"<={limit}", 0 < length <= limit)
    spread = float(settings["scan_length_spread"])
    mean = sum(lengths) / chains
    difference = max(lengths) - min(lengths)
    report.result("scan_length_spread_pct", f"{100 * difference / mean if mean > 0 else 0:.1f}", f"<={100 * spread:.0f}",
                  mean > 0 and difference <= max(1, spread * mean))

    # flops and cells on the chains
    scan_flops = {inst for inst, (master, _) in netlist.instances.items() if master.startswith("SDFH")}
    seen = {}
    for chain, found in enumerate(traced):
        for name in found.flops:
            seen[name] = seen.get(name, 0) + 1
    off = sorted(scan_flops - set(seen))
    repeated = sorted(name for name, count in seen.items() if count > 1)
    report.result("scan_flops_off_chains", len(off), "=0", not off)
    if off:
        report.note(f"on no chain, such as {off[0]}")
    report.result("scan_flops_on_two_chains", len(repeated), "=0", not repeated)
    strangers = []
    for found in traced:
        for kind, name in found.elements:
            master = netlist.instances[name][0]
            if name.startswith("spare_") or not (master.startswith("SDFH") or master == lockup):
                strangers.append(name)
        strangers += [name for name in found.links if name.startswith("spare_")]
    report.result("scan_foreign_cells_on_chains", len(strangers), "=0", not strangers)
    if strangers:
        report.note(f"on a chain, such as {strangers[0]}")

    # clocks and the lockup latch
    port = clock_ports(netlist)

    def clock_of(name):
        net = netlist.instances[name][1].get("CLK")
        return port(netlist.net(net)) if net else ""

    latches = [[name for kind, name in found.elements if kind == "latch"] for found in traced]
    elsewhere = sum(len(names) for chain, names in enumerate(latches) if chain != ring_chain)
    report.result("scan_lockup_latches", f"{len(latches[ring_chain])}/{elsewhere}", "=1/0",
                  len(latches[ring_chain]) == 1 and elsewhere == 0)
    unclocked = []
    misplaced = []
    for chain, found in enumerate(traced):
        after_latch = False
        for kind, name in found.elements:
            if kind == "latch":
                after_latch = True
                continue
            clock = clock_of(name)
            if clock not in ("clk", ring_clock):
                unclocked.append(f"{name} ({clock or 'no port'})")
            elif (clock == ring_clock) != (chain == ring_chain and after_latch):
                misplaced.append(f"{name} on {clock} in chain {chain}")
    report.result("scan_flops_other_clocks", len(unclocked), "=0", not unclocked)
    if unclocked:
        report.note(f"clocked from neither clk nor {ring_clock}: {unclocked[0]}")
    report.result("scan_clock_order", len(misplaced), "=0", not misplaced)
    if misplaced:
        report.note(f"on the wrong side of the lockup latch: {misplaced[0]}")
    elements = traced[ring_chain].elements
    same_clock = "none"
    if len(latches[ring_chain]) == 1:
        index = elements.index(("latch", latches[ring_chain][0]))
        before = [name for kind, name in elements[:index] if kind == "flop"]
        latch_net = netlist.instances[latches[ring_chain][0]][1].get("CLK")
        flop_net = netlist.instances[before[-1]][1].get("CLK") if before else None
        if latch_net and flop_net:
            same_clock = "same" if netlist.net(latch_net) == netlist.net(flop_net) else "differs"
            report.note(f"lockup latch CLK on {netlist.net(latch_net)}, {before[-1]} CLK on {netlist.net(flop_net)}")
    report.result("scan_lockup_clock_net", same_clock, "=same", same_clock == "same")

    # segment ends
    # Each run of flops that ends at a latch or at scan_out must not end on a synchronizer's first
    # stage, as in the placement's stitch.
    ends = []
    for found in traced:
        for index, (kind, name) in enumerate(found.elements):
            last = index + 1 == len(found.elements) or found.elements[index + 1][0] == "latch"
            if kind == "flop" and last and sync_first.search(name):
                ends.append(name)
    report.result("scan_segments_ending_on_sync", len(ends), "=0", not ends)
    if ends:
        report.note(f"a segment ends on {ends[0]}")

    # recorded order
    try:
        record = read_order(order_path)
    except ChainError as error:
        report.note(str(error))
        report.result("scan_order_record", "unread", "=read", False)
    else:
        for name, value, limit, good, note in order_results(traced, record):
            report.result(name, value, limit, good)
            if note:
                report.note(note)

    # port reach
    reach = float(settings["scan_port_reach"])
    try:
        header, components, pins = read_def(def_path)
    except (OSError, DefError) as error:
        report.note(str(error))
        report.result("scan_port_reach_def", "unread", "=read", False)
        return
    units = header["UNITS"]
    for chain, found in enumerate(traced):
        flops = found.flops
        for side, pin, flop in (("in", f"scan_in[{chain}]", flops[0] if flops else None),
                                ("out", f"scan_out[{chain}]", flops[-1] if flops else None)):
            component = components.get(record_name(flop)) if flop else None
            if pins.get(pin) is None or component is None or component[2] is None:
                report.note(f"chain {chain}: no placed {pin} or {flop or 'flop'} in {def_path}")
                report.result(f"scan_chain{chain}_{side}_reach_um", "unplaced", f"<={reach:g}", False)
                continue
            (px, py), (cx, cy) = pins[pin], component[2]
            distance = (abs(px - cx) + abs(py - cy)) / units
            report.result(f"scan_chain{chain}_{side}_reach_um", f"{distance:.1f}", f"<={reach:g}", distance <= reach)


# mutants
def statement_span(text, inst):
    found = re.search(rf"^\s*\w+\s+{re.escape(verilog_name(inst))}\s*\(.*?\)\s*;[^\n]*\n", text, re.M | re.S)
    if not found:
        raise ChainError(f"no statement of {inst}")
    return found.span()


def swap_connection(text, first, second, pin):
    """Exchange the nets on one pin of two instances."""
    spans = sorted([statement_span(text, first), statement_span(text, second)])
    pattern = re.compile(rf"\.{pin}\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)")
    nets = [pattern.search(text, *span) for span in spans]
    if not all(nets):
        raise ChainError(f"no .{pin} on {first} or {second}")
    (a, b), (c, d) = nets[0].span(1), nets[1].span(1)
    return text[:a] + text[c:d] + text[b:c] + text[a:b] + text[d:]


def make_mutants(netlist_path, settings_path, folder):
    """A copy without the lockup latch and one with two elements of chain 0 swapped."""
    settings = read_tcl_settings(settings_path)
    netlist = Netlist(netlist_path)
    traced, _ = trace_elements(netlist, int(settings["scan_chains"]), settings["scan_flop_map"][1::2],
                               settings["lockup_latch"])
    text = netlist_path.read_text()
    folder.mkdir(parents=True, exist_ok=True)
    stamp = f"// Mutant written by scripts/check_chains.py from {netlist_path}; not for use\n"

    elements = traced[int(settings["scan_ring_chain"])].elements
    latch = next((name for kind, name in elements if kind == "latch"), None)
    if latch is None:
        raise ChainError("the ring chain has no lockup latch to remove")
    connections = netlist.instances[latch][1]
    start, end = statement_span(text, latch)
    joined = text[:start] + text[end:]
    close = joined.rindex("endmodule")
    joined = (joined[:close] + f" assign {verilog_name(connections['Q'])} = {verilog_name(connections['D'])};\n"
              + joined[close:])
    no_latch = folder / "no_latch.v"
    no_latch.write_text(stamp + joined)

    # Flops 1 and 3 trade places: each takes the other's scan input, and the elements after them
    # trade theirs, so that the chain reads 0, 3, 2, 1, 4.
    elements = traced[0].elements
    if len(elements) < 5 or any(kind != "flop" for kind, _ in elements[1:5]):
        raise ChainError("chain 0 has no flops at positions 1 to 4 to swap")
    swapped_text = swap_connection(text, elements[1][1], elements[3][1], "SI")
    swapped_text = swap_connection(swapped_text, elements[2][1], elements[4][1], "SI")
    swapped = folder / "swapped.v"
    swapped.write_text(stamp + swapped_text)
    return [(no_latch, "scan_lockup_latches"), (swapped, "scan_chain0_order")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="final DEF of the same layout")
    parser.add_argument("--settings", type=Path, required=True, help="flow/settings.tcl")
    parser.add_argument("--order", type=Path, required=True, help="scan_order.csv of the clock-tree stage")
    parser.add_argument("--out", type=Path, required=True, help="report")
    parser.add_argument("--mutants", type=Path,
                        help="write mutants of the netlist into this folder and expect each to fail its rule")
    args = parser.parse_args()

    if not args.mutants:
        report = Report(args.out)
        check(args.netlist, args.def_file, args.settings, args.order, report)
        report.close()
        sys.exit(1 if report.misses else 0)

    try:
        mutants = make_mutants(args.netlist, args.settings, args.mutants)
    except (OSError, NetlistError, ChainError) as error:
        print(f"check_chains: no mutants: {error}")
        print("check_chains: FAIL")
        sys.exit(1)
    lines = []
    for path, rule in mutants:
        report = Report(path.with_suffix(".txt"), quiet=True)
        check(path, args.def_file, args.settings, args.order, report)
        report.close()
        caught = rule in report.misses
        lines.append(f"mutant_{path.stem} {rule} FAIL={'seen' if caught else 'missed'} {'PASS' if caught else 'FAIL'}")
        lines += [f"  {line}" for line in report.lines if line.endswith("FAIL") or line.startswith("check_chains: chain")]
    caught = all(line.endswith("PASS") for line in lines if line.startswith("mutant_"))
    lines.append(f"check_chains: mutants {'PASS' if caught else 'FAIL'}")
    print("\n".join(lines))
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    sys.exit(0 if caught else 1)


if __name__ == "__main__":
    main()
