#!/usr/bin/env python3
"""The top-level testbench on the RTL with every register-file clock gate watched at its gated clock."""

import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

MACROS = 16
PORTS = 2 * MACROS
WINDOW_RUN = "workload"

FIGURE = re.compile(r"^FIGURE (\w+) (-?[\d.]+)$")
BENCH_ERROR = re.compile(r"^ERROR (?:\w+ )?at ")
# any other report of an $error, a failed assertion or a fatal stop, whatever its prefix
SIM_ERROR = re.compile(r"\b(?:error|fatal)\b", re.I)
VERDICT = re.compile(r"^BENCH (PASS|FAIL)(?:: (\d+) errors in run \S+)?$")
RATE = re.compile(r"^rate: \d+ words \(\d+ quads\) in (\d+) clocks, ")

# the wrapper's own lines
GATE_EDGE = re.compile(r"^GATE EDGE (\d+) (\d+\.\d{3}) ([0-9a-f]{8}) ([0-9a-f]{8})$")
GATE_PORT = re.compile(r"^GATE PORT (\d+) enabled (\d+) gated (\d+) extra (\d+) misses (\d+) glitches (\d+)$")
GATE_G2 = re.compile(r"^GATE G2 slot0 (\d+) slot1 (\d+) served (\d+) idle (\d+)$")
GATE_IDLE = re.compile(r"^GATE IDLE slot0 (\d+) slot1 (\d+)$")
GATE_UNKNOWN = re.compile(r"^GATE UNKNOWN (\d+)$")
GATE_END = re.compile(r"^GATE END (\d+) (\d+\.\d{3})$")
GATE_REPORT = re.compile(r"\bGATE (?:MISS|GLITCH|UNKNOWN) \D.*$")


class CheckError(Exception):
    pass


def fail(message):
    print(f"gating_bench: {message}")
    print("gating_bench: FAIL")
    sys.exit(1)


def instance(macro):
    return f"u_slot{macro // 8}_{'cz'[(macro // 4) % 2]}{macro % 4}"


def picoseconds(text):
    return round(float(text) * 1000)


def parse(text):
    run = {"lanes": None, "figures": {}, "bench_errors": [], "sim_errors": [], "gate_errors": [],
           "verdict": None, "rate_clocks": None, "edges": [], "ports": {}, "g2": None, "idle": None,
           "unknown": None, "end": None, "unparsed": []}
    for line in text.splitlines():
        if line.startswith("LANES "):
            run["lanes"] = int(line.split()[1])
        elif FIGURE.match(line):
            name, value = FIGURE.match(line).groups()
            run["figures"][name] = value
        elif BENCH_ERROR.match(line):
            run["bench_errors"].append(line)
        elif VERDICT.match(line):
            run["verdict"] = VERDICT.match(line).groups()
        elif RATE.match(line):
            run["rate_clocks"] = int(RATE.match(line).group(1))
        elif GATE_EDGE.match(line):
            edge, stamp, enabled, gated = GATE_EDGE.match(line).groups()
            run["edges"].append((int(edge), picoseconds(stamp), int(enabled, 16), int(gated, 16)))
        elif GATE_PORT.match(line):
            values = [int(value) for value in GATE_PORT.match(line).groups()]
            if values[0] >= PORTS or values[0] in run["ports"]:
                run["unparsed"].append(line)
            run["ports"][values[0]] = dict(zip(("enabled", "gated", "extra", "misses", "glitches"), values[1:]))
        elif GATE_G2.match(line):
            run["g2"] = [int(value) for value in GATE_G2.match(line).groups()]
        elif GATE_IDLE.match(line):
            run["idle"] = [int(value) for value in GATE_IDLE.match(line).groups()]
        elif GATE_UNKNOWN.match(line):
            run["unknown"] = int(GATE_UNKNOWN.match(line).group(1))
        elif GATE_END.match(line):
            edge, stamp = GATE_END.match(line).groups()
            run["end"] = (int(edge), picoseconds(stamp))
        elif GATE_REPORT.search(line):
            run["gate_errors"].append(GATE_REPORT.search(line).group(0))
        elif line.startswith("GATE"):
            run["unparsed"].append(line)
        elif SIM_ERROR.search(line):
            run["sim_errors"].append(line.strip())
    return run


def per_clock(run, period_ps):
    """Enabled and gated vectors of every judged clock, from the lines written at each change."""
    edges = run["edges"]
    last_edge, last_ps = run["end"]
    if not edges or edges[0][0] != 1:
        raise CheckError("the wrapper's vector lines do not start at the first clock edge")
    first_ps = edges[0][1]
    if last_ps != first_ps + (last_edge - 1) * period_ps:
        raise CheckError(f"last edge {last_edge} at {last_ps} ps is off the {period_ps} ps clock")
    clocks = []
    for number, (edge, stamp, enabled, gated) in enumerate(edges):
        if stamp != first_ps + (edge - 1) * period_ps:
            raise CheckError(f"edge {edge} at {stamp} ps is off the {period_ps} ps clock")
        following = edges[number + 1][0] if number + 1 < len(edges) else last_edge + 1
        if following <= edge:
            raise CheckError(f"vector lines out of order at edge {edge}")
        clocks += [(enabled, gated)] * (following - edge)
    return first_ps, clocks


def count(clocks):
    enabled = [0] * PORTS
    gated = [0] * PORTS
    extra = [0] * PORTS
    missed = 0
    for enable_bits, gated_bits in clocks:
        missed += bin(enable_bits & ~gated_bits).count("1")
        for port in range(PORTS):
            on = enable_bits >> port & 1
            edge = gated_bits >> port & 1
            enabled[port] += on
            gated[port] += edge
            extra[port] += edge and not on
    return enabled, gated, extra, missed


def edge_at(first_ps, period_ps, stamp_ps, clocks):
    # The testbench prints the window to 0.1 ns, and edges are 0.9 ns apart.
    edge = round((stamp_ps - first_ps) / period_ps)
    if abs(first_ps + edge * period_ps - stamp_ps) > 50 or not 0 <= edge < len(clocks):
        raise CheckError(f"no judged clock edge at {stamp_ps / 1000:.1f} ns")
    return edge


def judge(test, run, period_ps, returncode):
    """Problems of one run, each a line; the window counts if the run printed a window."""
    problems = []
    if run["lanes"] != 4:
        problems.append(f"the slice was built with LANES {run['lanes']}")
    if run["verdict"] is None:
        problems.append(f"no testbench verdict (exit {returncode})")
    elif run["verdict"][0] == "FAIL":
        problems.append(f"BENCH FAIL, {run['verdict'][1]} errors")
    elif returncode != 0:
        problems.append(f"BENCH PASS with exit {returncode}")
    problems += [f"testbench: {line}" for line in run["bench_errors"][:5]]
    problems += [f"$error or assertion: {line}" for line in run["sim_errors"][:5]]
    problems += [f"wrapper: {line}" for line in run["gate_errors"][:10]]
    problems += [f"unparsed line: {line}" for line in run["unparsed"][:5]]
    for name in ("end", "g2", "idle", "unknown"):
        if run[name] is None:
            problems.append(f"no GATE {name.upper()} line from the wrapper")
    if sorted(run["ports"]) != list(range(PORTS)):
        problems.append(f"GATE PORT lines for {len(run['ports'])} of {PORTS} ports")
    if problems:
        return problems, None

    ports = run["ports"]
    misses = sum(port["misses"] for port in ports.values())
    glitches = sum(port["glitches"] for port in ports.values())
    if misses:
        problems.append(f"{misses} enabled port edges without a gated clock edge")
    if glitches:
        problems.append(f"{glitches} glitches of the gated clocks")
    if run["unknown"]:
        problems.append(f"{run['unknown']} port enables unknown out of reset")

    try:
        first_ps, clocks = per_clock(run, period_ps)
    except CheckError as error:
        return problems + [str(error)], None

    # The vector lines must give the wrapper's own totals.
    enabled, gated, extra, missed = count(clocks)
    if missed:
        problems.append(f"the vector lines hold {missed} enabled port edges without a gated clock edge")
    for port in range(PORTS):
        if (enabled[port], gated[port], extra[port]) != (ports[port]["enabled"], ports[port]["gated"],
                                                         ports[port]["extra"]):
            problems.append(f"port {port}: vector lines give {enabled[port]}/{gated[port]}/{extra[port]} "
                            f"enabled/gated/extra, the wrapper counted {ports[port]['enabled']}/"
                            f"{ports[port]['gated']}/{ports[port]['extra']}")

    window = None
    marks = [run["figures"].get("rate_window_start_ns"), run["figures"].get("rate_window_end_ns")]
    if any(marks):
        if not all(marks):
            return problems + ["only one end of the rate window printed"], None
        try:
            start = edge_at(first_ps, period_ps, picoseconds(marks[0]), clocks)
            end = edge_at(first_ps, period_ps, picoseconds(marks[1]), clocks)
        except CheckError as error:
            return problems + [str(error)], None
        length = end - start + 1
        if run["rate_clocks"] != length:
            problems.append(f"the window holds {length} clocks, the testbench counted {run['rate_clocks']}")
        window_enabled, window_gated, window_extra, _ = count(clocks[start:end + 1])
        window = {"start_ns": marks[0], "end_ns": marks[1], "clocks": length, "enabled": window_enabled,
                  "gated": window_gated, "extra": window_extra}
    elif test == WINDOW_RUN:
        problems.append("no rate window printed")
    return problems, window


def table(rtl, period_ps, window, results):
    lines = [f"RTL in {rtl}", ""]
    clocks = window["clocks"]
    duty = [100.0 * edges / clocks for edges in window["gated"]]
    lines.append(f"Gated register-file clocks over the rate window of run {WINDOW_RUN}, "
                 f"{window['start_ns']} to {window['end_ns']} ns ({clocks} clocks of {period_ps} ps)")
    lines.append("")
    lines.append(f"{'macro':>5}  {'instance':<11}  {'read %':>7}  {'write %':>7}")
    for macro in range(MACROS):
        lines.append(f"{macro:>5}  {instance(macro):<11}  {duty[macro]:>7.2f}  {duty[MACROS + macro]:>7.2f}")
    lines.append(f"{'mean':>5}  {'':<11}  {sum(duty[:MACROS]) / MACROS:>7.2f}  {sum(duty[MACROS:]) / MACROS:>7.2f}")
    lines.append("")
    lines.append(f"Mean duty of the 32 clock pins {sum(duty) / PORTS:.2f}%, "
                 f"{sum(window['extra'])} gated edges without a port enable in the window")
    lines.append("")
    lines.append(f"{'run':<12}  {'clocks':>7}  {'G2 reads':>8}  {'served':>6}  {'G2 idle':>7}  {'idle reads':>10}  "
                 f"{'extra edges':>11}  {'seconds':>7}")
    for test, outcome in results.items():
        slot0, slot1, served, g2_idle = outcome["g2"]
        lines.append(f"{test:<12}  {outcome['clocks']:>7}  {slot0 + slot1:>8}  {served:>6}  {g2_idle:>7}  "
                     f"{sum(outcome['idle']):>10}  {outcome['extra']:>11}  {outcome['seconds']:>7.1f}")
    total = sum(sum(outcome["g2"][:2]) for outcome in results.values())
    served = sum(outcome["g2"][2] for outcome in results.values())
    g2_idle = sum(outcome["g2"][3] for outcome in results.values())
    lines.append(f"{'total':<12}  {sum(o['clocks'] for o in results.values()):>7}  {total:>8}  {served:>6}  "
                 f"{g2_idle:>7}  {sum(sum(o['idle']) for o in results.values()):>10}  "
                 f"{sum(o['extra'] for o in results.values()):>11}  "
                 f"{sum(o['seconds'] for o in results.values()):>7.1f}")
    lines.append("")
    lines.append("Idle reads are the clocks in which a slot that the pipeline owns is read without holding the "
                 "quad's tile READY,")
    lines.append("and G2 idle counts the G2 reads among them.")
    return "\n".join(lines) + "\n", total


def against_baseline(results, baseline_path):
    """Runs whose clocks or G2 reads of a slot that holds the quad's tile differ from the baseline's."""
    if not baseline_path.is_file():
        return [f"baseline {baseline_path} does not exist"]
    try:
        baseline = json.loads(baseline_path.read_text())["runs"]
    except (ValueError, KeyError) as error:
        return [f"baseline {baseline_path} unreadable: {error}"]
    problems = []
    if sorted(baseline) != sorted(results):
        problems.append(f"runs {' '.join(sorted(results))} against the baseline's {' '.join(sorted(baseline))}")
    for test in sorted(set(baseline) & set(results)):
        for name in ("clocks", "g2_serving_reads"):
            if results[test][name] != baseline[test][name]:
                problems.append(f"{test}: {results[test][name]} {name.replace('_', ' ')}, "
                                f"the baseline has {baseline[test][name]}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--wrapper", type=Path, required=True, help="top around the testbench that watches the gates")
    parser.add_argument("--models", type=Path, nargs="*", default=[], help="models of the kit cells in the RTL")
    parser.add_argument("--simulator", required=True, help="simulator command for the top, sources follow")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--idle-reads", choices=("seen", "none"), required=True,
                        help="seen: the RTL reads slots while quads wait, so a count of none in every run fails as "
                             "a broken count; none: any idle read fails")
    parser.add_argument("--baseline", type=Path,
                        help="gating.json of another RTL, whose clocks and G2 reads of a slot holding the quad's "
                             "tile every run must repeat")
    args = parser.parse_args()

    if not args.design.is_file():
        fail(f"{args.design} does not exist")
    design = json.loads(args.design.read_text())
    bench = design.get("bench") or {}
    sources = [Path(name) for name in design.get("files", []) + bench.get("files", [])] + [args.wrapper, *args.models]
    for path in sources:
        if not path.is_file():
            fail(f"{path} does not exist")
    simulator = shlex.split(args.simulator)
    if not simulator or shutil.which(simulator[0]) is None:
        fail(f"simulator '{simulator[0] if simulator else ''}' not found")
    period_ps = picoseconds(str(design["clocks"][0]["period_ns"]))
    tests = [arg.split("=", 1)[1] for arg in bench.get("plusargs", []) if arg.startswith("+test=")]
    if WINDOW_RUN not in tests:
        fail(f"{args.design} lists no run +test={WINDOW_RUN}")

    args.work.mkdir(parents=True, exist_ok=True)
    results = {}
    window = None
    failed = []
    for test in tests:
        command = simulator + [str(path) for path in sources] + [f"+test={test}", f"+period_ns={period_ps / 1000}"]
        log = args.work / f"{test}.log"
        (args.work / f"{test}.cmd").write_text(shlex.join(command) + "\n")
        started = time.monotonic()
        try:
            run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                 timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"run {test} ran past {args.timeout} s")
        except OSError as error:
            fail(f"simulator did not start: {error}")
        seconds = time.monotonic() - started
        log.write_text(run.stdout)

        parsed = parse(run.stdout)
        problems, run_window = judge(test, parsed, period_ps, run.returncode)
        for problem in problems:
            print(f"gating_bench: {test}: {problem}")
        if problems:
            failed.append(test)
            print(f"gating_bench: {test}: FAIL, log {log}")
            continue
        if test == WINDOW_RUN:
            window = run_window
        results[test] = {"g2": parsed["g2"], "g2_reads": sum(parsed["g2"][:2]),
                         "g2_serving_reads": sum(parsed["g2"][:2]) - parsed["g2"][3], "idle": parsed["idle"],
                         "clocks": parsed["end"][0], "seconds": seconds,
                         "extra": sum(port["extra"] for port in parsed["ports"].values())}
        print(f"gating_bench: {test}: {parsed['end'][0]} clocks, {sum(parsed['g2'][:2])} G2 reads, "
              f"{sum(parsed['idle'])} idle reads, {results[test]['extra']} edges without enable, {seconds:.1f} s")

    if failed:
        fail(f"{len(failed)} of {len(tests)} runs failed: {' '.join(failed)}")
    rtl = Path(design["files"][-1]).parent
    report, g2_total = table(rtl, period_ps, window, results)
    (args.work / "gating.txt").write_text(report)
    summary = {"rtl": rtl.as_posix(), "mean_duty_pct": round(100.0 * sum(window["gated"]) / window["clocks"] / PORTS, 2),
               "runs": {test: {name: outcome[name] for name in ("clocks", "g2_reads", "g2_serving_reads", "idle")}
                        for test, outcome in results.items()}}
    (args.work / "gating.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(report, end="")
    if g2_total == 0:
        fail("no read in the first clock of a slot's READY in any run, so the same-clock gate enable went unexercised")

    idle = {test: sum(outcome["idle"]) for test, outcome in results.items()}
    if args.idle_reads == "seen" and not any(idle.values()):
        fail("no idle read in any run of an RTL that reads while a quad waits for its tile, so the count is broken")
    if args.idle_reads == "none" and any(idle.values()):
        fail(f"idle reads in {sum(1 for count in idle.values() if count)} of {len(idle)} runs: "
             + ", ".join(f"{test} {count}" for test, count in idle.items() if count))
    if args.baseline:
        problems = against_baseline(results, args.baseline)
        for problem in problems:
            print(f"gating_bench: {problem}")
        if problems:
            fail(f"{len(problems)} differences from the runs of {args.baseline}")
    print(f"gating_bench: PASS, table in {args.work / 'gating.txt'}, logs in {args.work}")


if __name__ == "__main__":
    main()
