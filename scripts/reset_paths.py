#!/usr/bin/env python3
"""Proof that the reset pins reach no output within a clock in functional mode: on the RTL, with
scan_mode tied to 0, no output port lies in the forward cone of rst_n or ring_rst_n that stops at
every register, latch, memory write and black box. With scan_mode tied to 1 the reset bypass
must reach an output, which shows that the search passes the logic that it is meant to."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

PINS = ["rst_n", "ring_rst_n"]
# cell types that pass values within a clock
COMBINATIONAL = {
    "$add", "$sub", "$mul", "$neg", "$pos", "$and", "$or", "$xor", "$xnor", "$not", "$logic_and",
    "$logic_or", "$logic_not", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor",
    "$reduce_bool", "$eq", "$ne", "$lt", "$le", "$gt", "$ge", "$mux", "$pmux", "$bmux", "$demux",
    "$bwmux", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
}
# cell types that hold a value over a clock, or that the proof takes as such (black boxes)
SEQUENTIAL = re.compile(r"^(\$(a?l?dffe?|sdffc?e?|adffe?|dffsre?|dlatch|adlatch|dlatchsr|sr|memwr(_v2)?|meminit(_v2)?)|[A-Za-z].*)$")


def fail(message):
    print(f"reset_paths: {message}")
    print("reset_paths: FAIL")
    sys.exit(1)


def run_yosys(yosys, script, log):
    try:
        result = subprocess.run([yosys, "-q", "-s", str(script)], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        fail(f"{script} ran past 600 s")
    except OSError as error:
        fail(f"yosys did not start: {error}")
    log.write_text(result.stdout)
    if result.returncode != 0:
        print("\n".join(result.stdout.splitlines()[-15:]))
        fail(f"{script} ended with exit {result.returncode}, log {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--cells", type=Path, required=True, help="black-box ports of the instantiated cells")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()

    if not args.design.is_file():
        fail(f"{args.design} does not exist")
    design = json.loads(args.design.read_text())
    sources = [Path(name) for name in design["files"]] + [args.cells]
    for path in sources:
        if not path.is_file():
            fail(f"{path} does not exist")
    top = design["top"]
    args.work.mkdir(parents=True, exist_ok=True)

    def elaborate(scan_mode, tail):
        script = args.work / f"scan_mode_{scan_mode}.ys"
        script.write_text("\n".join([
            f"read_slang --ignore-assertions --top {top} " + " ".join(str(path.resolve()) for path in sources),
            f"hierarchy -top {top}",
            "proc",
            "flatten",
            "memory_map",
            f"connect -set scan_mode 1'b{scan_mode}",
            "opt -full",
            "opt_clean",
            *tail,
        ]) + "\n")
        return script

    # cell types of the design, each either combinational or a stop
    typed = args.work / "cell_types.txt"
    script = elaborate(0, [f"tee -q -o {typed.resolve()} stat"])
    run_yosys(args.yosys, script, args.work / "stat.log")
    found = set(re.findall(r"^\s+\d+\s+(\S+)$", typed.read_text(), re.M))
    found = {name for name in found if name not in ("wires", "cells", "ports", "memories")}
    if not found:
        fail(f"no cell types in {typed}")
    stops = sorted(name for name in found if name not in COMBINATIONAL and SEQUENTIAL.match(name))
    unknown = sorted(name for name in found if name not in COMBINATIONAL and name not in stops)
    if unknown:
        fail(f"cell types neither combinational nor a stop: {', '.join(unknown)}")
    if not any(name.startswith("$") and "dff" in name for name in stops):
        fail("no register types among the stops")

    misses = 0
    for scan_mode in (0, 1):
        reached_file = args.work / f"reached_{scan_mode}.txt"
        pins = " ".join(f"w:{pin}" for pin in PINS) + " %u" * (len(PINS) - 1)
        tail = [f"tee -q -o {reached_file.resolve()} select -list {pins} %co*:-{','.join(stops)} o:* %i"]
        script = elaborate(scan_mode, tail)
        run_yosys(args.yosys, script, args.work / f"scan_mode_{scan_mode}.log")
        reached = []
        for line in reached_file.read_text().splitlines():
            line = line.strip()
            if not line:
                continue
            if not line.startswith(f"{top}/"):
                fail(f"unparsed line in {reached_file}: {line}")
            reached.append(line.split("/", 1)[1])
        if scan_mode == 0:
            good = not reached
            print(f"reset_paths_func_outputs {len(reached)} =0 {'PASS' if good else 'FAIL'}"
                  + (f" ({', '.join(reached[:8])})" if reached else ""))
        else:
            good = bool(reached)
            print(f"reset_paths_bypass_outputs {len(reached)} >0 {'PASS' if good else 'FAIL'}"
                  + (f" ({', '.join(reached[:8])})" if reached else ""))
        misses += not good

    print(f"reset_paths: stops {', '.join(stops)}")
    print(f"reset_paths: {'PASS' if misses == 0 else 'FAIL'} ({misses} misses), work in {args.work}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
