#!/usr/bin/env python3
"""Reach of the spare cell groups: the farthest row site from a whole group, Manhattan, to the
group's farthest cell centre. Fails above the reach of flow/settings.tcl."""

import argparse
import re
import sys
from pathlib import Path

import numpy

from check_floorplan import read_lef, read_tcl_settings


def fail(message):
    sys.exit(f"check_spares: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--settings", type=Path, required=True)
    parser.add_argument("--tech", type=Path, required=True, help="tech.tcl of the technology set-up")
    parser.add_argument("--out", type=Path, required=True, help="report")
    args = parser.parse_args()

    for path in (args.def_file, args.settings, args.tech):
        if not path.is_file():
            fail(f"{path} does not exist")
    settings = read_tcl_settings(args.settings)
    reach_limit = float(settings["spare_reach"])
    group_spec = settings["spare_group"]
    if len(group_spec) % 3:
        fail("spare_group is not a list of kind, cell and count")
    expected = {}
    for kind, master, count in zip(group_spec[0::3], group_spec[1::3], group_spec[2::3]):
        for index in range(int(count)):
            expected[kind if int(count) == 1 else f"{kind}_{index}"] = master

    tech = {}
    for line in args.tech.read_text().splitlines():
        found = re.fullmatch(r"set tech\((\S+)\) (\{.*\}|\S+)", line.strip())
        if found:
            tech[found.group(1)] = found.group(2).strip("{}").split()
    if "lef" not in tech:
        fail(f"{args.tech} names no LEF files")
    masters, sites = read_lef(tech["lef"])

    text = args.def_file.read_text()
    units_found = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units_found:
        fail(f"{args.def_file} has no UNITS")
    units = int(units_found.group(1))

    # row sites
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        fail(f"{args.def_file} has no rows")
    xs = []
    ys = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            fail(f"row site {site} is not in the LEF")
        width, height = sites[site]
        if int(count_y) != 1:
            fail("rows of more than one site in y are not read")
        centres = int(x) / units + width / 2 + numpy.arange(int(count_x)) * int(step_x) / units
        xs.append(centres)
        ys.append(numpy.full(len(centres), int(y) / units + height / 2))
    site_x = numpy.concatenate(xs)
    site_y = numpy.concatenate(ys)

    # spare groups
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        fail(f"{args.def_file} has no COMPONENTS")
    groups = {}
    for statement in components.group(1).split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        spare = re.fullmatch(r"spare_(\d+)_(\S+)", name)
        if not spare:
            continue
        if master not in masters:
            fail(f"{name} is a {master}, which is not in the LEF")
        width, height = masters[master]["size"]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        groups.setdefault(int(spare.group(1)), {})[spare.group(2)] = (
            master, int(x) / units + width / 2, int(y) / units + height / 2)

    whole = []
    broken = []
    for index, cells in sorted(groups.items()):
        if {kind: cell[0] for kind, cell in cells.items()} == expected:
            whole.append(cells)
        else:
            broken.append(index)
    if not whole:
        fail(f"{args.def_file} holds no whole spare group")

    # For each group the farthest cell of a site is found from the extremes of x + y and x - y.
    reach = numpy.full(len(site_x), numpy.inf)
    site_u = site_x + site_y
    site_v = site_x - site_y
    for cells in whole:
        u = [cell[1] + cell[2] for cell in cells.values()]
        v = [cell[1] - cell[2] for cell in cells.values()]
        far = numpy.maximum.reduce([site_u - min(u), max(u) - site_u, site_v - min(v), max(v) - site_v])
        numpy.minimum(reach, far, out=reach)
    worst = int(numpy.argmax(reach))
    farthest = float(reach[worst])
    over = int(numpy.count_nonzero(reach > reach_limit))

    lines = [
        f"def {args.def_file}",
        f"groups_whole {len(whole)}",
        f"groups_broken {len(broken)}{' ' + ' '.join(str(index) for index in broken) if broken else ''}",
        f"spare_cells {sum(len(cells) for cells in groups.values())}",
        f"row_sites {len(site_x)}",
        f"farthest_site_um {farthest:.2f} at {site_x[worst]:.3f} {site_y[worst]:.3f}",
        f"sites_over_reach {over}",
        f"reach_limit_um {reach_limit:.2f}",
    ]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if farthest > reach_limit:
        fail(f"a row site lies {farthest:.2f} um from the nearest whole spare group, over {reach_limit:.2f} um")


if __name__ == "__main__":
    main()
