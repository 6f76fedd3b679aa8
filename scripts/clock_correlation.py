#!/usr/bin/env python3
"""Clock arrivals of each layout stage against the extracted arrivals of the same layout."""

import argparse
import csv
import statistics
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"clock correlation: FAIL: {message}")


def read_arrivals(path, scene):
    if not path.is_file():
        fail(f"no arrival table at {path}")
    arrivals = {}
    with path.open(newline="") as file:
        reader = csv.DictReader(file)
        if reader.fieldnames != ["stage", "scene", "pin", "arrival_ps", "port"]:
            fail(f"{path}: unexpected header {reader.fieldnames}")
        for row in reader:
            if row["scene"] != scene:
                continue
            try:
                arrivals[row["pin"]] = float(row["arrival_ps"])
            except ValueError:
                fail(f"{path}: unreadable arrival in {row}")
    if not arrivals:
        fail(f"{path}: no register at scene {scene}")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--extracted", type=Path, required=True, help="arrivals on the routed layout's extraction")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=CSV", help="a stage's arrivals")
    parser.add_argument("--limit", action="append", default=[], metavar="NAME=MEAN,SPREAD",
                        help="largest mean and spread (ps) of a stage's difference from extraction")
    parser.add_argument("--scene", default="ss")
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    reference = read_arrivals(args.extracted, args.scene)
    limits = {}
    for item in args.limit:
        name, _, values = item.partition("=")
        try:
            mean, spread = (float(value) for value in values.split(","))
        except ValueError:
            fail(f"unreadable limit {item}")
        limits[name] = (mean, spread)

    lines = [f"Clock arrivals against extraction at {args.scene.upper()}, register by register (ps). "
             "The spread is the largest difference less the smallest.",
             f"{'stage':<16} {'registers':>9} {'mean':>7} {'spread':>7} {'sd':>6} {'min':>7} {'max':>7}  limit"]
    failures = []
    names = []
    for item in args.stage:
        name, _, path = item.partition("=")
        names.append(name)
        arrivals = read_arrivals(Path(path), args.scene)
        if set(arrivals) != set(reference):
            missing = sorted(set(reference) ^ set(arrivals))
            fail(f"{name}: {len(missing)} registers not in both tables, such as {missing[0]}")
        differences = [arrivals[pin] - reference[pin] for pin in reference]
        mean = statistics.mean(differences)
        spread = max(differences) - min(differences)
        limit = ""
        if name in limits:
            mean_limit, spread_limit = limits[name]
            limit = f"mean within {mean_limit:g}, spread within {spread_limit:g}"
            if abs(mean) > mean_limit or spread > spread_limit:
                failures.append(f"{name}: mean {mean:+.1f} ps, spread {spread:.1f} ps ({limit})")
        lines.append(f"{name:<16} {len(differences):>9} {mean:>+7.1f} {spread:>7.1f} {statistics.pstdev(differences):>6.1f} "
                     f"{min(differences):>+7.1f} {max(differences):>+7.1f}  {limit}")
    for name in limits:
        if name not in names:
            fail(f"a limit names {name}, which has no table")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        args.report.write_text(text)
    if failures:
        fail("; ".join(failures))
    print("clock correlation: PASS")


if __name__ == "__main__":
    main()
