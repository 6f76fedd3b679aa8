#!/usr/bin/env python3
"""Reach of the spare cells over every row site, Manhattan: to the farthest cell of a whole free
group, and for each cell type to its nearest free cell. A cell is free while its connections are
those of the placement stage. With the ECO's edit log, the cells that it names are spent."""

import argparse
import re
import sys
from pathlib import Path

import numpy

from check_floorplan import def_sections, read_lef, read_tcl_settings


def fail(message):
    sys.exit(f"check_spares: {message}")


def read_edit_log(path):
    """Last net of every spare cell pin that the edit moved, None for no net."""
    if not path.is_file():
        fail(f"{path} does not exist")
    text = path.read_text()
    if not re.search(r"^eco: changed net ", text, re.M):
        fail(f"{path} lists no changed net, so the edit did not finish")
    moves = {}
    for line in re.findall(r"^eco: spare_[^/\s]+/.*$", text, re.M):
        found = re.fullmatch(r"eco: (spare_\d+_[^/\s]+)/(\S+) from .+ to (no net|\S+)", line)
        if not found:
            fail(f"{path}: cannot read '{line}'")
        cell, pin, net = found.groups()
        moves[(cell, pin)] = None if net == "no net" else net.replace("\\", "")
    return moves


def reach(site_x, site_y, points):
    """Distance of every site to the nearest of the points."""
    best = numpy.full(len(site_x), numpy.inf)
    for x, y in points:
        numpy.minimum(best, numpy.abs(site_x - x) + numpy.abs(site_y - y), out=best)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--settings", type=Path, required=True)
    parser.add_argument("--tech", type=Path, required=True, help="tech.tcl of the technology set-up")
    parser.add_argument("--eco-log", type=Path, help="log of the ECO's netlist edit, for the ECO's layout")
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
    kind_of = {}
    for kind, master, count in zip(group_spec[0::3], group_spec[1::3], group_spec[2::3]):
        for index in range(int(count)):
            name = kind if int(count) == 1 else f"{kind}_{index}"
            expected[name] = master
            kind_of[name] = kind
    if "tie" not in expected:
        fail("spare_group has no tie cell")
    moves = read_edit_log(args.eco_log) if args.eco_log else {}
    named = {cell for cell, _ in moves}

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

    sections = def_sections(text)
    for section in ("COMPONENTS", "NETS"):
        if section not in sections:
            fail(f"{args.def_file} has no {section}")

    # spare cells, by group
    groups = {}
    cells = {}
    for statement in sections["COMPONENTS"]:
        found = re.match(r"-\s+(spare_(\d+)_(\S+))\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if not found:
            if re.match(r"-\s+spare_", statement):
                fail(f"cannot read '{statement.splitlines()[0]}'")
            continue
        name, group, kind, master, x, y, orient = found.groups()
        if master not in masters:
            fail(f"{name} is a {master}, which is not in the LEF")
        width, height = masters[master]["size"]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        cells[name] = {"group": int(group), "kind": kind, "master": master,
                       "x": int(x) / units + width / 2, "y": int(y) / units + height / 2, "pins": {}}
        groups.setdefault(int(group), {})[kind] = name
    if not groups:
        fail(f"{args.def_file} holds no spare cells")
    incomplete = []
    for index, members in sorted(groups.items()):
        if {kind: cells[name]["master"] for kind, name in members.items()} != expected:
            incomplete.append(index)
    if incomplete:
        fail(f"spare groups {' '.join(map(str, incomplete))} do not hold the cells of spare_group")

    # nets of the spare cells' pins, with each net's pin count and use
    net_pins = {}
    net_use = {}
    for statement in sections["NETS"]:
        if "spare_" not in statement:
            continue
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        found = re.match(r"-\s+(\S+)", head)
        if not found:
            fail(f"cannot read '{statement.splitlines()[0]}'")
        net = found.group(1).replace("\\", "")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        net_pins[net] = len(pins)
        net_use[net] = use.group(1) if use else "SIGNAL"
        for inst, pin in pins:
            if inst in cells:
                cells[inst]["pins"][pin] = net

    # A cell is free while its inputs are on its group's tie net (the clock of a flop on a clock
    # net), and its outputs drive nothing. The tie cell only has to drive a net.
    spent = set()
    for name, cell in cells.items():
        pins = masters[cell["master"]]["pins"]
        tie = cells[groups[cell["group"]]["tie"]]
        tie_pins = [pin for pin, shape in masters[tie["master"]]["pins"].items() if shape["direction"] == "OUTPUT"]
        tie_net = tie["pins"].get(tie_pins[0]) if len(tie_pins) == 1 else None
        free = tie_net is not None
        for pin, shape in pins.items():
            if shape["use"] in ("POWER", "GROUND"):
                continue
            net = cell["pins"].get(pin)
            if shape["direction"] == "OUTPUT":
                if cell["kind"] != "tie" and net is not None and net_pins[net] > 1:
                    free = False
            elif shape["use"] == "CLOCK":
                if net is None or net_use[net] != "CLOCK":
                    free = False
            elif net != tie_net:
                free = False
        cell["free"] = free
        if not free:
            spent.add(name)

    # the ECO's spent cells, where its edit left them
    for (name, pin), net in sorted(moves.items()):
        if name not in cells:
            fail(f"{name}, which the edit took, is not in {args.def_file}")
        found = cells[name]["pins"].get(pin)
        if found != net:
            fail(f"{name}/{pin} is on {found or 'no net'}, and the edit put it on {net or 'no net'}")
    if spent - named:
        fail(f"{' '.join(sorted(spent - named))} in use, which the edit does not name")
    if named - spent:
        fail(f"{' '.join(sorted(named - spent))} named by the edit, but free")

    # reach of whole free groups, to each group's farthest cell
    # For each group the farthest cell of a site is found from the extremes of x + y and x - y.
    whole = [members for members in groups.values() if all(cells[name]["free"] for name in members.values())]
    site_u = site_x + site_y
    site_v = site_x - site_y
    group_reach = numpy.full(len(site_x), numpy.inf)
    for members in whole:
        u = [cells[name]["x"] + cells[name]["y"] for name in members.values()]
        v = [cells[name]["x"] - cells[name]["y"] for name in members.values()]
        far = numpy.maximum.reduce([site_u - min(u), max(u) - site_u, site_v - min(v), max(v) - site_v])
        numpy.minimum(group_reach, far, out=group_reach)

    lines = [
        f"def {args.def_file}",
        f"eco_log {args.eco_log or 'none'}",
        f"groups {len(groups)}",
        f"groups_whole_free {len(whole)}",
        f"spare_cells {len(cells)}",
        f"spent_cells {len(spent)}{''.join(' ' + name for name in sorted(spent))}",
        f"row_sites {len(site_x)}",
        f"reach_limit_um {reach_limit:.2f}",
    ]
    faults = []
    if whole:
        worst = int(numpy.argmax(group_reach))
        farthest = float(group_reach[worst])
        over = int(numpy.count_nonzero(group_reach > reach_limit))
        lines.append(f"whole_group_farthest_site_um {farthest:.2f} at {site_x[worst]:.3f} {site_y[worst]:.3f}, "
                     f"{over} sites over")
    else:
        farthest = numpy.inf
        lines.append("whole_group_farthest_site_um none")
    # The ECO's layout is held per cell type alone, since a spent cell leaves its group broken.
    if not args.eco_log and farthest > reach_limit:
        faults.append(f"a row site lies {farthest:.2f} um from the nearest whole spare group, over {reach_limit:.2f} um")

    # reach of each cell type, to its nearest free cell
    lines.append("type cells free spent farthest_site_um x y sites_over held")
    for kind in dict.fromkeys(kind_of.values()):
        if kind == "tie":
            continue
        members = [cell for cell in cells.values() if kind_of[cell["kind"]] == kind]
        free = [(cell["x"], cell["y"]) for cell in members if cell["free"]]
        used = len(members) - len(free)
        if not free:
            faults.append(f"no {kind} is free")
            lines.append(f"{kind} {len(members)} 0 {used} none - - - -")
            continue
        distance = reach(site_x, site_y, free)
        worst = int(numpy.argmax(distance))
        farthest = float(distance[worst])
        over = int(numpy.count_nonzero(distance > reach_limit))
        lines.append(f"{kind} {len(members)} {len(free)} {used} {farthest:.2f} {site_x[worst]:.3f} {site_y[worst]:.3f} "
                     f"{over} {'no' if used else 'yes'}")
        if not used and farthest > reach_limit:
            faults.append(f"a row site lies {farthest:.2f} um from the nearest free {kind}, over {reach_limit:.2f} um")

    lines.append(f"result {'FAIL' if faults else 'PASS'}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        fail("; ".join(faults))


if __name__ == "__main__":
    main()
