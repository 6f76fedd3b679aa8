#!/usr/bin/env python3
"""The top-level testbench on the RTL built for two lanes: sustained rate against the two-lane peak,
and the reset runs, whose FIFO reset does not depend on the lane count, without errors."""

import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

RATE_LIMIT_PCT = 95.0
RUNS = {"workload": "quad_rate_pct", "one_layer": "one_layer_rate_pct"}
RESET_RUNS = ["rst_core", "rst_ring"]

# With two lanes a quad takes two clocks, and +lanes=2 has the testbench count its rates and
# floors against that peak.
ERROR = re.compile(r"^ERROR at ")
FIGURE = re.compile(r"^FIGURE (\w+) (-?[\d.]+)$")
CASE = re.compile(r"^case (\w+): (\d+) words, (\d+) pixel quads, (\d+) retired, .*, (\d+) mismatches$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)(?:: (\d+) errors in run \S+)?$")


def fail(message):
    print(f"lanes2_bench: {message}")
    print("lanes2_bench: FAIL")
    sys.exit(1)


def run_test(command, test, log, timeout):
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"run {test} ran past {timeout} s")
    except OSError as error:
        fail(f"simulator did not start: {error}")
    log.write_text(run.stdout)

    lanes = None
    figures = {}
    errors = []
    case = None
    verdict = None
    for line in run.stdout.splitlines():
        if line.startswith("LANES "):
            lanes = int(line.split()[1])
        elif FIGURE.match(line):
            name, value = FIGURE.match(line).groups()
            figures[name] = float(value)
        elif ERROR.match(line):
            errors.append(line)
        elif CASE.match(line):
            case = CASE.match(line).groups()
        elif VERDICT.match(line):
            verdict = VERDICT.match(line).groups()
    if lanes != 2:
        fail(f"run {test}: the slice was built with LANES {lanes}, log {log}")
    if verdict is None or case is None:
        print("\n".join(run.stdout.splitlines()[-15:]))
        fail(f"run {test} ended without its case summary or verdict (exit {run.returncode}), log {log}")

    # Every error must be printed, so that none hides behind the testbench's cap on reports.
    other = errors
    counted = int(verdict[1] or 0)
    if verdict[0] == "FAIL" and counted != len(errors):
        fail(f"run {test}: {counted} errors, of which {len(errors)} are printed, log {log}")
    if verdict[0] == "PASS" and (errors or run.returncode != 0):
        fail(f"run {test}: BENCH PASS with errors or exit {run.returncode}, log {log}")
    _, words, quads, retired, mismatches = case
    return {"other": other, "mismatches": int(mismatches), "retired": int(retired) == int(quads),
            "figures": figures}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--wrapper", type=Path, required=True, help="top that sets LANES = 2 on the testbench's dut")
    parser.add_argument("--models", type=Path, nargs="*", default=[], help="models of the kit cells in the RTL")
    parser.add_argument("--simulator", required=True, help="simulator command for the top, sources follow")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    if not args.design.is_file():
        fail(f"{args.design} does not exist")
    design = json.loads(args.design.read_text())
    bench = design.get("bench") or {}
    sources = [Path(name) for name in design.get("files", []) + bench.get("files", [])] + [args.wrapper, *args.models]
    for path in sources:
        if not path.is_file():
            fail(f"{path} does not exist")
    period = design["clocks"][0]["period_ns"]
    for test in [*RUNS, *RESET_RUNS]:
        if f"+test={test}" not in bench.get("plusargs", []):
            fail(f"{args.design} lists no run +test={test}")

    args.work.mkdir(parents=True, exist_ok=True)
    misses = 0

    def result(name, value, limit, good):
        nonlocal misses
        misses += not good
        print(f"{name} {value} {limit} {'PASS' if good else 'FAIL'}")

    for test in [*RUNS, *RESET_RUNS]:
        command = shlex.split(args.simulator) + [str(path) for path in sources] + \
            [f"+test={test}", "+lanes=2", f"+period_ns={period}"]
        log = args.work / f"{test}.log"
        (args.work / f"{test}.cmd").write_text(shlex.join(command) + "\n")
        outcome = run_test(command, test, log, args.timeout)
        for line in outcome["other"][:5]:
            print(f"lanes2_bench: {test}: {line}")
        bad = len(outcome["other"]) + outcome["mismatches"] + (not outcome["retired"])
        result(f"lanes2_{test}_errors", bad, "=0", bad == 0)
        if test in RESET_RUNS:
            continue
        figure = RUNS[test]
        if figure not in outcome["figures"]:
            fail(f"run {test} printed no FIGURE {figure}, log {log}")
        rate = outcome["figures"][figure]
        if test == "workload":
            result("lanes2_workload_rate_pct", f"{rate:.2f}", f">={RATE_LIMIT_PCT:.0f}", rate >= RATE_LIMIT_PCT)
        else:
            print(f"lanes2_bench: {test} rate {rate:.2f}% of the two-lane peak, reported beside the workload")

    print(f"lanes2_bench: {'PASS' if misses == 0 else 'FAIL'} ({misses} misses), logs in {args.work}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
