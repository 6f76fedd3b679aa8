#!/usr/bin/env python3
"""Timing of the metal-only ECO's layout against its base, at each mode and corner."""

import argparse
import sys
from pathlib import Path

from eco_report import LIMIT_CHECKS, PATH_CHECKS, fail, read_sessions

CORNER_ORDER = "FF TT SS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", type=Path, nargs="+", required=True, help="tables of the base layout")
    parser.add_argument("--fix", type=Path, nargs="+", required=True, help="tables of the ECO's layout")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    base = read_sessions(args.base)
    fix = read_sessions(args.fix)
    if set(base) != set(fix):
        fail(f"sessions of the base {sorted(base)} and of the ECO {sorted(fix)} differ")
    order = sorted(fix, key=lambda key: (key[0], CORNER_ORDER.find(key[1])))

    lines = [f"{'mode':6} {'corner':6} {'check':6} {'wns_base':>9} {'tns_base':>9} {'ends_base':>9} "
             f"{'wns_eco':>9} {'tns_eco':>9} {'ends_eco':>9}"]
    for key in order:
        for check in PATH_CHECKS:
            old, new = base[key][check], fix[key][check]
            lines.append(f"{key[0]:6} {key[1]:6} {check:6} {old['wns']:9.1f} {old['tns']:9.1f} {old['violations']:9g} "
                         f"{new['wns']:9.1f} {new['tns']:9.1f} {new['violations']:9g}")
    lines.append("")
    lines.append(f"{'mode':6} {'corner':6} {'limit':16} {'pins_base':>9} {'pins_eco':>9}")
    for key in order:
        for check in LIMIT_CHECKS:
            lines.append(f"{key[0]:6} {key[1]:6} {check:16} {base[key][check]['violations']:9g} "
                         f"{fix[key][check]['violations']:9g}")

    left = []
    for key in order:
        for check in PATH_CHECKS + LIMIT_CHECKS:
            for name, slack in sorted(fix[key][check]["items"].items(), key=lambda item: item[1])[:10]:
                left.append(f"  {key[0]} {key[1]} {check} {name} {slack:.1f}")
    count = sum(fix[key][check]["violations"] for key in fix for check in PATH_CHECKS + LIMIT_CHECKS)
    if left:
        lines.append("")
        lines.append("violations of the ECO's layout (the worst ten of each check):")
        lines.extend(left)
    lines.append("")
    lines.append(f"eco_fix_violations {count:g} =0 {'PASS' if count == 0 else 'FAIL'}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if count == 0 else 1)


if __name__ == "__main__":
    main()
