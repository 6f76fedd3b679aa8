#!/usr/bin/env python3
"""Report of the ECO stage: violations before and after it at each mode and corner, and the cells it changed."""

import argparse
import csv
import math
import sys
from pathlib import Path

COLUMNS = ["mode", "corner", "check", "kind", "object", "value"]
PATH_CHECKS = ["setup", "hold"]
LIMIT_CHECKS = ["max_slew", "max_capacitance", "max_fanout"]
CHANGE_COLUMNS = ["instance", "change", "master_before", "master_after"]
CHANGE_KINDS = ["added", "resized", "moved", "removed"]


def fail(message):
    print(f"eco_report: {message}")
    print("eco_report: FAIL")
    sys.exit(1)


def read_session(path):
    """The figures of one timing session: (mode, corner) and {check: {kind: value, 'items': {name: slack}}}."""
    if not path.is_file():
        fail(f"{path} does not exist")
    with path.open(newline="") as file:
        rows = list(csv.reader(file))
    if not rows or rows[0] != COLUMNS:
        fail(f"{path}: header {rows[0] if rows else None}, expected {','.join(COLUMNS)}")
    session = None
    checks = {check: {"items": {}} for check in PATH_CHECKS + LIMIT_CHECKS}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(COLUMNS):
            fail(f"{path}: row {number} has {len(row)} fields")
        mode, corner, check, kind, name, value = row
        if session not in (None, (mode, corner)):
            fail(f"{path}: row {number} changes the mode or corner")
        session = (mode, corner)
        if check not in checks:
            fail(f"{path}: row {number} has check '{check}'")
        try:
            value = float(value)
        except ValueError:
            fail(f"{path}: row {number} is not numeric: {row}")
        if not math.isfinite(value):
            fail(f"{path}: row {number} has no finite value")
        if kind in ("endpoint", "pin"):
            if not name or name in checks[check]["items"]:
                fail(f"{path}: row {number} has an empty or repeated name")
            checks[check]["items"][name] = value
        elif kind in ("wns", "tns", "violations"):
            if kind in checks[check]:
                fail(f"{path}: two {kind} rows for {check}")
            checks[check][kind] = value
        else:
            fail(f"{path}: row {number} has kind '{kind}'")
    for check, figures in checks.items():
        wanted = ["wns", "tns", "violations"] if check in PATH_CHECKS else ["violations"]
        missing = [kind for kind in wanted if kind not in figures]
        if missing:
            fail(f"{path}: no {' or '.join(missing)} row for {check}")
        if figures["violations"] != len(figures["items"]):
            fail(f"{path}: {check} counts {figures['violations']:g} violations and lists {len(figures['items'])}")
    return session, checks


def read_sessions(paths):
    sessions = {}
    for path in paths:
        key, checks = read_session(path)
        if key in sessions:
            fail(f"{path}: a second table for {' '.join(key)}")
        sessions[key] = checks
    return sessions


def read_changes(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    with path.open(newline="") as file:
        rows = list(csv.reader(file))
    if not rows or rows[0] != CHANGE_COLUMNS:
        fail(f"{path}: header {rows[0] if rows else None}, expected {','.join(CHANGE_COLUMNS)}")
    changes = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(CHANGE_COLUMNS) or row[1] not in CHANGE_KINDS:
            fail(f"{path}: row {number} is not a change: {row}")
        changes.append(row)
    return changes


def count(sessions):
    return sum(figures[check]["violations"] for figures in sessions.values() for check in PATH_CHECKS + LIMIT_CHECKS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", type=Path, nargs="+", required=True, help="tables of the routed layout")
    parser.add_argument("--after", type=Path, nargs="+", required=True, help="tables of the ECO's layout")
    parser.add_argument("--changes", type=Path, required=True, help="cells changed by the ECO")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    before = read_sessions(args.before)
    after = read_sessions(args.after)
    if set(before) != set(after):
        fail(f"sessions before {sorted(before)} and after {sorted(after)} differ")
    changes = read_changes(args.changes)
    found = count(before)
    left = count(after)
    if found == 0 and changes:
        fail(f"nothing was to be fixed, yet {len(changes)} cells changed")

    lines = []
    if found == 0:
        lines.append(f"Nothing to fix: no violation in the {len(before)} timing sessions of the routed layout.")
        lines.append("The routed database was written through unchanged, with no repair and no routing.")
    else:
        lines.append(f"{found:g} failing endpoints and pins, counted in each of the {len(before)} timing sessions, "
                     f"before the ECO and {left:g} after it.")
    lines.append("")
    lines.append(f"{'mode':6} {'corner':6} {'check':6} {'wns_before':>11} {'tns_before':>11} {'ends_before':>11} "
                 f"{'wns_after':>10} {'tns_after':>10} {'ends_after':>10}")
    for key in sorted(before, key=lambda key: (key[0], "SS TT FF".find(key[1]))):
        for check in PATH_CHECKS:
            old, new = before[key][check], after[key][check]
            lines.append(f"{key[0]:6} {key[1]:6} {check:6} {old['wns']:11.1f} {old['tns']:11.1f} {old['violations']:11g} "
                         f"{new['wns']:10.1f} {new['tns']:10.1f} {new['violations']:10g}")
    lines.append("")
    lines.append(f"{'mode':6} {'corner':6} {'limit':16} {'pins_before':>11} {'pins_after':>10}")
    for key in sorted(before, key=lambda key: (key[0], "SS TT FF".find(key[1]))):
        for check in LIMIT_CHECKS:
            lines.append(f"{key[0]:6} {key[1]:6} {check:16} {before[key][check]['violations']:11g} "
                         f"{after[key][check]['violations']:10g}")
    lines.append("")
    kinds = ", ".join(f"{sum(row[1] == kind for row in changes)} {kind}" for kind in CHANGE_KINDS)
    lines.append(f"cells changed: {len(changes)} ({kinds})")
    for name, kind, master_before, master_after in changes:
        lines.append(f"  {name} {kind} {master_before or '-'} {master_after or '-'}")

    remaining = []
    for key, figures in sorted(after.items()):
        for check in PATH_CHECKS + LIMIT_CHECKS:
            for name, slack in sorted(figures[check]["items"].items(), key=lambda item: item[1])[:10]:
                remaining.append(f"  {key[0]} {key[1]} {check} {name} {slack:.1f}")
    if remaining:
        lines.append("")
        lines.append("violations left after the ECO (the worst ten of each check):")
        lines.extend(remaining)

    good = left == 0
    lines.append("")
    lines.append(f"eco_violations_after {left:g} =0 {'PASS' if good else 'FAIL'}")
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"eco_report: {'PASS' if good else 'FAIL'}")
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
