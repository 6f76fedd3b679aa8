#!/usr/bin/env python3
"""Reads across rst_n with the bits of the COMMIT count crossing skewed within their bound: the
testbench's reset_reads run on the RTL, under each skew pattern of the wrapper, at LANES 4 and 2.
Every case must pass: COMMITS reads the count before the reset or 0, and FIFO_LEVEL reads 0."""

import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

TEST = "reset_reads"
PATTERNS = ["bit1", "bit0"]
TOPS = {"rop_tb_skew": 4, "rop_tb_skew_lanes2": 2}
# 4 counts, 2 registers and 64 phases
CASES = 512

SUMMARY = re.compile(r"^reads across rst_n: (\d+) of (\d+) cases missed$")
SKEW = re.compile(r"^skew (\w+): ")
ERROR = re.compile(r"^ERROR ")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b")


def fail(message):
    print(f"skew_bench: {message}")
    print("skew_bench: FAIL")
    sys.exit(1)


def run(command, log, timeout):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{log.stem} ran past {timeout} s")
    except OSError as error:
        fail(f"simulator did not start: {error}")
    log.write_text(result.stdout)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--wrapper", type=Path, required=True, help="tops that skew the crossing")
    parser.add_argument("--models", type=Path, nargs="*", default=[], help="models of the kit cells in the RTL")
    parser.add_argument("--simulator", required=True, help="simulator command; the top and sources follow")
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

    args.work.mkdir(parents=True, exist_ok=True)
    misses = 0
    for top, lanes in TOPS.items():
        for pattern in PATTERNS:
            name = f"{top}_{pattern}"
            command = shlex.split(args.simulator) + [top] + [str(path) for path in sources] + \
                [f"+test={TEST}", f"+skew={pattern}", f"+period_ns={period}"]
            log = args.work / f"{name}.log"
            (args.work / f"{name}.cmd").write_text(shlex.join(command) + "\n")
            result = run(command, log, args.timeout)

            lines = result.stdout.splitlines()
            seen_lanes = [int(line.split()[1]) for line in lines if line.startswith("LANES ")]
            seen_skew = [SKEW.match(line).group(1) for line in lines if SKEW.match(line)]
            summary = [SUMMARY.match(line).groups() for line in lines if SUMMARY.match(line)]
            errors = [line for line in lines if ERROR.match(line)]
            verdict = [VERDICT.match(line).group(1) for line in lines if VERDICT.match(line)]
            if seen_lanes != [lanes] or seen_skew != [pattern]:
                fail(f"{name}: the run reports LANES {seen_lanes} and skew {seen_skew}, not {lanes} and {pattern}, log {log}")
            if len(summary) != 1 or len(verdict) != 1:
                print("\n".join(lines[-15:]))
                fail(f"{name} ended without its summary or verdict (exit {result.returncode}), log {log}")
            missed, cases = (int(value) for value in summary[0])
            if cases != CASES:
                fail(f"{name}: {cases} cases run, not {CASES}, log {log}")
            good = missed == 0 and not errors and verdict[0] == "PASS" and result.returncode == 0
            if verdict[0] == "PASS" and (errors or result.returncode != 0 or missed):
                fail(f"{name}: BENCH PASS with {missed} missed cases, {len(errors)} errors or exit {result.returncode}, log {log}")
            for line in [line for line in lines if line.startswith("reads across rst_n ") and line.endswith("missed")][:4]:
                print(f"skew_bench: {name}: {line}")
            misses += not good
            print(f"skew_{name}_missed {missed} =0 {'PASS' if good else 'FAIL'}")

    print(f"skew_bench: {'PASS' if misses == 0 else 'FAIL'} ({misses} runs with misses), logs in {args.work}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
