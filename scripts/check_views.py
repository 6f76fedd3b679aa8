#!/usr/bin/env python3
"""Hand-off views of the block read back and held to the final database."""

import argparse
import gzip
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from fnmatch import fnmatchcase
from pathlib import Path

from check_floorplan import read_tcl_settings
from netlist import Netlist, NetlistError

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
EDGES = ("west", "east", "north")
PARTS = ("abstract", "model", "sdc")
SLACK_TOLERANCE_PS = 5.0
LATENCY_TOLERANCE_PS = 5.0
SPEF_TOLERANCE = 1e-4
SESSION_TIMEOUT_S = 3600

# Each hand-off SDC is written for one corner, in a session of that corner alone, as the sign-off
# reads the constraints one corner a session. Its port budgets count from the register nearest
# that corner's mean clock arrival, which is the sign-off's rule; the register itself may differ
# between two sessions, since many lie within a femtosecond of the mean.
WNS_TOLERANCE_PS = 2.0
LIBRARIES_READ = "views: libraries read"

# clk and ring_clk are asynchronous, and every path between them is bounded by set_max_delay, so
# the timer finding no common period of the two changes no slack.
ALLOWED_WARNINGS = [r"^Warning 1010: No common period was found between clocks clk and ring_clk\.$"]

# Kinds of layer whose shapes an abstract covers with obstructions. Cut layers go with the
# metals around them.
OBSTRUCTED_TYPES = ("ROUTING", "IMPLANT")


class ViewError(Exception):
    pass


def fail(message):
    print(f"check_views: {message}")
    print("check_views: FAIL")
    sys.exit(1)


def need(path):
    if not path.is_file():
        raise ViewError(f"{path} does not exist")
    return path


def to_dbu(text, units, where):
    try:
        value = float(text) * units
    except ValueError:
        raise ViewError(f"{where}: '{text}' is not a number")
    if abs(value - round(value)) > 1e-6:
        raise ViewError(f"{where}: {text} is off the {units} unit grid")
    return round(value)


class Report:
    """Result lines and the running verdict."""

    def __init__(self):
        self.misses = []

    def line(self, name, value, limit, good):
        print(f"{name} {value} {limit} {'PASS' if good else 'FAIL'}")
        if not good:
            self.misses.append(name)

    def note(self, text):
        print(f"  {text}")


# technology and kit LEF

def read_tech_tcl(path):
    """The lists of the technology set-up, by key."""
    tech = {}
    for line in need(path).read_text().splitlines():
        found = re.fullmatch(r"set tech\(([^)]+)\) (\{[^}]*\}|\S+)", line.strip())
        if found:
            tech[found.group(1)] = found.group(2).strip("{}").split()
        elif line.strip() and not line.startswith("#"):
            raise ViewError(f"{path}: cannot read '{line.strip()}'")
    for key in ("lef", *(f"lib,{corner}" for corner in CORNERS)):
        if key not in tech:
            raise ViewError(f"{path} has no tech({key})")
    return tech


def read_kit_lef(paths):
    """Layer types, the layers of each via and the layers that each master draws on."""
    layer_types = {}
    via_layers = {}
    master_layers = {}
    for path in paths:
        lines = need(Path(path)).read_text().splitlines()
        layer = via = master = None
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if master is None and via is None and keyword == "LAYER" and len(words) == 2:
                layer = words[1]
            elif layer and keyword == "TYPE":
                layer_types[layer] = words[1]
                layer = None
            elif keyword == "VIA" and master is None:
                via = words[1]
                via_layers[via] = set()
            elif keyword == "MACRO":
                master = words[1]
                master_layers[master] = set()
            elif keyword == "LAYER" and len(words) >= 2:
                if via:
                    via_layers[via].add(words[1])
                elif master:
                    master_layers[master].add(words[1])
            elif keyword == "END" and len(words) == 2 and words[1] in (via, master):
                via = master = None
    if not layer_types:
        raise ViewError("the kit's LEF files define no layer")
    return layer_types, via_layers, master_layers


# block abstract

def read_abstract(path, design):
    """Outline, pins and obstructions of the design's macro, in database units."""
    text = need(path).read_text()
    units = re.search(r"^\s*DATABASE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise ViewError(f"{path}: no DATABASE MICRONS")
    units = int(units.group(1))
    abstract = {"units": units, "size": None, "pins": {}, "obstructions": []}
    state = "top"
    pin = layer = None
    for number, line in enumerate(text.splitlines(), 1):
        where = f"{path}:{number}"
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if state == "top":
            if keyword == "MACRO":
                if words[1] != design or abstract["size"] is not None:
                    raise ViewError(f"{where}: macro {words[1]}, expected one macro {design}")
                state = "macro"
            elif keyword not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
                raise ViewError(f"{where}: cannot read '{line.strip()}'")
        elif state == "macro":
            if keyword == "SIZE":
                abstract["size"] = (to_dbu(words[1], units, where), to_dbu(words[3], units, where))
            elif keyword == "ORIGIN" or keyword == "FOREIGN" and len(words) > 3:
                values = words[1:3] if keyword == "ORIGIN" else words[2:4]
                if any(to_dbu(value, units, where) for value in values):
                    raise ViewError(f"{where}: the abstract's origin is not at 0 0")
            elif keyword in ("CLASS", "FOREIGN", "SYMMETRY"):
                pass
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                if words[1] in abstract["pins"]:
                    raise ViewError(f"{where}: pin {words[1]} appears twice")
                abstract["pins"][words[1]] = pin
                pin_name = words[1]
                state = "pin"
            elif keyword == "OBS":
                state = "obs"
                layer = None
            elif keyword == "END" and words[1:2] == [design]:
                state = "done"
            else:
                raise ViewError(f"{where}: cannot read '{line.strip()}'")
        elif state == "pin":
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "PORT":
                state = "port"
                layer = None
            elif keyword == "END" and words[1:2] == [pin_name]:
                state = "macro"
            else:
                raise ViewError(f"{where}: cannot read '{line.strip()}' in pin {pin_name}")
        elif state in ("port", "obs"):
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if layer is None:
                    raise ViewError(f"{where}: RECT without a layer")
                box = tuple(to_dbu(value, units, where) for value in words[1:5])
                target = pin["shapes"] if state == "port" else abstract["obstructions"]
                target.append((layer, box))
            elif keyword == "END" and len(words) == 1:
                state = "pin" if state == "port" else "macro"
            else:
                raise ViewError(f"{where}: cannot read '{line.strip()}'")
        elif state == "done":
            if keyword != "END" or words[1:2] != ["LIBRARY"]:
                raise ViewError(f"{where}: cannot read '{line.strip()}' after the macro")
            state = "end"
    if state != "end" or abstract["size"] is None:
        raise ViewError(f"{path}: the macro {design} or the library does not end")
    return abstract


# final DEF

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def place_box(box, x, y, orientation):
    """A pin shape, given about the pin's origin, where the pin is placed."""
    corners = [ORIENTATIONS[orientation](px, py) for px, py in ((box[0], box[1]), (box[2], box[3]))]
    xs = [x + px for px, _ in corners]
    ys = [y + py for _, py in corners]
    return (min(xs), min(ys), max(xs), max(ys))


class Extents:
    """Bounding box of the points on each layer."""

    def __init__(self):
        self.boxes = {}

    def add(self, layer, x, y):
        box = self.boxes.get(layer)
        if box is None:
            self.boxes[layer] = [x, y, x, y]
        else:
            box[0] = min(box[0], x)
            box[1] = min(box[1], y)
            box[2] = max(box[2], x)
            box[3] = max(box[3], y)

    def add_box(self, layer, box):
        self.add(layer, box[0], box[1])
        self.add(layer, box[2], box[3])


def def_sections(text, path):
    sections = {}
    for found in re.finditer(r"^(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS)\s+\d+\s*;(.*?)^END \1\s*$", text, re.M | re.S):
        sections[found.group(1)] = [part.strip() for part in found.group(2).split(";") if part.strip()]
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if name not in sections:
            raise ViewError(f"{path} has no {name} section")
    return sections


def read_def_pins(statements, path):
    pins = {}
    for statement in statements:
        tokens = statement.split()
        if tokens[0] != "-":
            raise ViewError(f"{path}: cannot read pin '{statement[:80]}'")
        name = tokens[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        port = []
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                raise ViewError(f"{path}: pin {name}: cannot read at '{' '.join(tokens[index:index + 4])}'")
            keyword = tokens[index + 1]
            if keyword in ("NET", "DIRECTION", "USE"):
                pin[keyword.lower()] = tokens[index + 2]
                index += 3
            elif keyword == "SPECIAL":
                index += 2
            elif keyword == "PORT":
                port = []
                index += 2
            elif keyword == "LAYER":
                numbers = [int(value) for value in tokens[index + 3:index + 11] if value not in "()"]
                if tokens[index + 3] != "(" or len(numbers) != 4:
                    raise ViewError(f"{path}: pin {name}: cannot read its layer shape")
                port.append((tokens[index + 2], tuple(numbers)))
                index += 11
            elif keyword in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6]
                if orientation not in ORIENTATIONS:
                    raise ViewError(f"{path}: pin {name}: orientation {orientation}")
                pin["shapes"].extend((layer, place_box(box, x, y, orientation)) for layer, box in port)
                port = []
                index += 7
            else:
                raise ViewError(f"{path}: pin {name}: cannot read '+ {keyword}'")
        if port or not pin["shapes"]:
            raise ViewError(f"{path}: pin {name} has a shape that is not placed, or none")
        if name in pins:
            raise ViewError(f"{path}: pin {name} appears twice")
        pins[name] = pin
    return pins


def read_def_vias(statements):
    layers = {}
    for statement in statements:
        tokens = statement.split()
        found = set()
        for index, token in enumerate(tokens):
            if token == "LAYERS":
                found.update(tokens[index + 1:index + 4])
            elif token in ("RECT", "POLYGON"):
                found.add(tokens[index + 1])
        layers[tokens[1]] = found
    return layers


WIRE_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def add_wiring(statements, via_layers, extents, path):
    """The points of every wire, via and shape of a NETS or SPECIALNETS section."""
    for statement in statements:
        tokens = statement.split()
        index = 0
        layer = None
        last = None
        count = len(tokens)
        while index < count:
            token = tokens[index]
            if token == "+" and index + 1 < count and tokens[index + 1] in (*WIRE_KEYWORDS, "SHIELD"):
                index += 3 if tokens[index + 1] == "SHIELD" else 2
                layer = tokens[index]
                last = None
                index += 1
            elif token == "NEW" and layer is not None:
                layer = tokens[index + 1]
                last = None
                index += 2
            elif token == "+" and index + 1 < count and tokens[index + 1] in ("RECT", "POLYGON"):
                shape_layer = tokens[index + 2]
                index += 3
                while index < count and tokens[index] == "(":
                    extents.add(shape_layer, int(tokens[index + 1]), int(tokens[index + 2]))
                    index += 4
                layer = None
            elif token == "+" and layer is not None and index + 1 < count and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif token == "+":
                layer = None
                index += 2
            elif layer is None:
                index += 1
            elif token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                extents.add(layer, x, y)
                index = end + 1
            elif token == "RECT":
                offsets = [int(value) for value in tokens[index + 2:index + 6]]
                if last is None or len(offsets) != 4:
                    raise ViewError(f"{path}: a RECT without a point in '{statement[:80]}'")
                extents.add(layer, last[0] + offsets[0], last[1] + offsets[1])
                extents.add(layer, last[0] + offsets[2], last[1] + offsets[3])
                index += 7
            elif token == "VIRTUAL":
                last = (int(tokens[index + 2]), int(tokens[index + 3]))
                index += 5
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token == "TAPER" or re.fullmatch(r"-?\d+", token):
                index += 1
            elif token in via_layers:
                if last is None:
                    raise ViewError(f"{path}: via {token} without a point in '{statement[:80]}'")
                for via_layer in via_layers[token]:
                    extents.add(via_layer, *last)
                index += 1
            else:
                raise ViewError(f"{path}: cannot read '{token}' in the wiring of '{statement[:60]}'")


def read_final_def(path, kit_vias, master_layers, master_sizes):
    text = need(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise ViewError(f"{path}: no UNITS or no rectangular DIEAREA")
    sections = def_sections(text, path)
    via_layers = dict(kit_vias)
    via_layers.update(read_def_vias(sections.get("VIAS", [])))
    extents = Extents()

    # Each placed cell or macro is taken to cover its whole outline on every layer it draws on.
    placed = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    for statement in sections["COMPONENTS"]:
        found = placed.match(statement)
        if not found:
            raise ViewError(f"{path}: component not placed or not read: '{statement[:80]}'")
        name, master, x, y, orientation = found.groups()
        if master not in master_layers or master not in master_sizes:
            raise ViewError(f"{path}: master {master} of {name} is not in the kit's LEF")
        if orientation not in ORIENTATIONS:
            raise ViewError(f"{path}: component {name} has orientation {orientation}")
        width, height = master_sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(x), int(y), int(x) + width, int(y) + height)
        for layer in master_layers[master]:
            extents.add_box(layer, box)

    pins = read_def_pins(sections["PINS"], path)
    for pin in pins.values():
        for layer, box in pin["shapes"]:
            extents.add_box(layer, box)
    add_wiring(sections["SPECIALNETS"], via_layers, extents, path)
    add_wiring(sections["NETS"], via_layers, extents, path)
    return {
        "units": int(units.group(1)),
        "die": tuple(int(value) for value in die.groups()),
        "pins": pins,
        "extents": extents.boxes,
    }


def master_sizes(paths, units):
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["SIZE"]:
                sizes[master] = (to_dbu(words[1], units, path), to_dbu(words[3], units, path))
                master = None
    return sizes


def edge_of(box, width, height):
    touched = [edge for edge, good in (
        ("west", box[0] == 0), ("east", box[2] == width), ("north", box[3] == height), ("south", box[1] == 0)) if good]
    return touched[0] if len(touched) == 1 else "+".join(touched) or "inside"


def check_abstract(args, tech, report):
    layer_types, kit_vias, master_layers = read_kit_lef(tech["lef"])
    abstract = read_abstract(args.views / f"{args.design}.lef", args.design)
    units = abstract["units"]
    final = read_final_def(args.final / f"{args.design}.def", kit_vias, master_layers, master_sizes(tech["lef"], units))
    if final["units"] != units:
        raise ViewError(f"the DEF has {final['units']} units a micron and the abstract {units}")

    # outline
    x0, y0, x1, y1 = final["die"]
    width, height = abstract["size"]
    good = (x0, y0) == (0, 0) and (width, height) == (x1, y1)
    report.line("lef_outline_um", f"{width / units:g}x{height / units:g}", f"={(x1 - x0) / units:g}x{(y1 - y0) / units:g}", good)

    # pins against the DEF
    lef_pins, def_pins = abstract["pins"], final["pins"]
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    differing = []
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if (lef_pin["direction"], lef_pin["use"]) != (def_pin["direction"], def_pin["use"]) \
                or sorted(lef_pin["shapes"]) != sorted(def_pin["shapes"]):
            differing.append(name)
    for name in differing[:10]:
        report.note(f"{name}: abstract {lef_pins[name]['direction']} {lef_pins[name]['use']} "
                    f"{sorted(lef_pins[name]['shapes'])}, DEF {def_pins[name]['direction']} {def_pins[name]['use']} "
                    f"{sorted(def_pins[name]['shapes'])}")
    for label, names in (("only in the DEF", missing), ("only in the abstract", extra)):
        if names:
            report.note(f"{len(names)} pins {label}, such as {' '.join(names[:5])}")
    report.line("lef_pins_unlike_def", len(missing) + len(extra) + len(differing), "=0",
                not (missing or extra or differing))

    # edge plan
    settings = read_tcl_settings(args.settings)
    netlist = read_netlist(args.views / f"{args.design}.v")
    misplaced = []
    for port in sorted(netlist.ports):
        planned = [edge for edge in EDGES if any(fnmatchcase(port, pattern) for pattern in settings[f"{edge}_ports"])]
        pin = lef_pins.get(port)
        shapes = pin["shapes"] if pin else []
        edges = sorted({edge_of(box, width, height) for _, box in shapes})
        if len(planned) != 1 or edges != planned:
            misplaced.append(f"{port}: planned {'/'.join(planned) or 'nowhere'}, "
                             f"{len(shapes)} shapes on {'/'.join(edges) or 'no edge'}")
    signal_pins = [name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")]
    strays = sorted(set(signal_pins) - set(netlist.ports))
    for line in misplaced[:10]:
        report.note(line)
    if strays:
        report.note(f"{len(strays)} signal pins of the abstract are no netlist ports, such as {' '.join(strays[:5])}")
    report.line("lef_ports_off_plan", len(misplaced) + len(strays), "=0", not (misplaced or strays))
    report.note(f"{len(netlist.ports)} netlist ports, {len(signal_pins)} signal and "
                f"{len(lef_pins) - len(signal_pins)} supply pins in the abstract")

    # Obstructions must cover everything on their layer and stand on no empty layer.
    obstructed = {}
    for layer, box in abstract["obstructions"]:
        if layer_types.get(layer) not in OBSTRUCTED_TYPES:
            raise ViewError(f"obstruction on {layer}, which is no routing or implant layer of the kit")
        obstructed.setdefault(layer, []).append(box)
    used = {layer: box for layer, box in final["extents"].items() if layer_types.get(layer) in OBSTRUCTED_TYPES}
    unknown = sorted(layer for layer in final["extents"] if layer not in layer_types)
    if unknown:
        raise ViewError(f"the DEF draws on layers that the kit does not define: {' '.join(unknown)}")
    faults = []
    for layer, box in sorted(used.items()):
        if not any(rect[0] <= box[0] and rect[1] <= box[1] and box[2] <= rect[2] and box[3] <= rect[3]
                   for rect in obstructed.get(layer, [])):
            faults.append(f"{layer}: the layout spans {[value / units for value in box]}, outside every obstruction")
    for layer, rects in sorted(obstructed.items()):
        if layer not in used:
            faults.append(f"{layer}: obstructed, and nothing in the layout is drawn on it")
        for rect in rects:
            if rect[0] < x0 or rect[1] < y0 or rect[2] > x1 or rect[3] > y1:
                faults.append(f"{layer}: obstruction {[value / units for value in rect]} leaves the outline")
    for line in faults[:10]:
        report.note(line)
    report.line("lef_obstruction_faults", len(faults), "=0", not faults)
    report.note(f"obstructed layers: {' '.join(sorted(obstructed))}; layers in use: {' '.join(sorted(used))}")
    return netlist, (x0 / units, y0 / units, x1 / units, y1 / units)


# netlist, parasitics and GDS of the views

def read_netlist(path):
    try:
        return Netlist(need(path))
    except NetlistError as error:
        raise ViewError(str(error))


def check_netlist(args, netlist, report):
    final = read_netlist(args.final / f"{args.design}.v")
    good = netlist.module == final.module == args.design and netlist.ports == final.ports
    report.line("netlist_ports_unlike_final", len(set(netlist.ports.items()) ^ set(final.ports.items())), "=0", good)
    only_view = set(netlist.instances) - set(final.instances)
    only_final = set(final.instances) - set(netlist.instances)
    changed = [name for name in set(netlist.instances) & set(final.instances)
               if netlist.instances[name] != final.instances[name]]
    for label, names, source in (("only in the view", only_view, netlist), ("only in the final netlist", only_final, final)):
        if names:
            masters = {}
            for name in names:
                master = source.instances[name][0]
                masters[master] = masters.get(master, 0) + 1
            listed = ", ".join(f"{count} {master}" for master, count in sorted(masters.items(), key=lambda item: -item[1])[:6])
            report.note(f"{len(names)} instances {label}: {listed}")
    for name in sorted(changed)[:5]:
        report.note(f"{name} differs in its master or connections")
    report.line("netlist_instances_unlike_final", len(only_view) + len(only_final) + len(changed), "=0",
                not (only_view or only_final or changed))


def spef_totals(path):
    """Total capacitance of every net, by its name."""
    names = {}
    totals = {}
    in_map = False
    with open(need(path)) as file:
        for line in file:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                if len(words) != 3:
                    raise ViewError(f"{path}: cannot read '{line.strip()}'")
                totals[names.get(words[1], words[1])] = float(words[2])
            elif in_map and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
                elif words[0] in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                    in_map = False
    if not totals:
        raise ViewError(f"{path} holds no net")
    return totals


def check_spef(args, corners, report):
    final = spef_totals(args.final / f"{args.design}.spef")
    for corner in corners:
        view = spef_totals(args.views / f"{args.design}_{corner}.spef")
        apart = set(view) ^ set(final)
        worst = max((abs(view[net] - final[net]) / max(final[net], 1e-12) for net in set(view) & set(final)), default=0.0)
        good = not apart and worst <= SPEF_TOLERANCE
        report.line(f"spef_{corner}_net_cap_error", f"{worst:.2e}", f"<={SPEF_TOLERANCE:.0e} ({len(apart)} nets apart)", good)


def check_gds(args, final_die, report):
    try:
        import klayout.db as db
    except ImportError as error:
        raise ViewError(f"the GDS can't be read: {error}")
    layout = db.Layout()
    layout.read(str(need(args.views / f"{args.design}.gds")))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.design]:
        report.line("gds_top_cells", " ".join(tops) or "none", f"={args.design}", False)
        return
    box = layout.top_cell().dbbox()
    corners = (box.left, box.bottom, box.right, box.top)
    good = all(abs(value - expected) < 1e-6 for value, expected in zip(corners, final_die))
    report.line("gds_outline_um", f"{box.width():g}x{box.height():g}", f"={final_die[2] - final_die[0]:g}x{final_die[3] - final_die[1]:g}", good)


# timing sessions

def run_session(args, name, environment):
    """One sta session; its result lines by kind, after checking that it ran to its end."""
    log = args.work / f"{name}.log"
    result = args.work / f"{name}.txt"
    result.unlink(missing_ok=True)
    env = dict(os.environ, **{key: str(value) for key, value in environment.items()},
               TECH_TCL=str(args.tech), VIEWS_RESULT=str(result))
    command = [*args.sta.split(), "-no_init", "-exit", str(Path(__file__).with_name("views_timing.tcl"))]
    start = time.time()
    try:
        with open(log, "w") as file:
            status = subprocess.run(command, env=env, stdout=file, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S, check=False).returncode
    except subprocess.TimeoutExpired:
        raise ViewError(f"session {name} ran over {SESSION_TIMEOUT_S} s (log {log})")
    except OSError as error:
        raise ViewError(f"session {name} did not start: {error}")
    lines = result.read_text().splitlines() if result.is_file() else []
    if status != 0 or lines[-1:] != ["done"]:
        tail = log.read_text().splitlines()[-5:]
        raise ViewError(f"session {name} failed (exit {status}, log {log}): {' | '.join(tail)}")
    print(f"session {name}: {time.time() - start:.0f} s")
    return [line.split() for line in lines[:-1]], log


def log_warnings(log, start_mark, allowed):
    """Warnings and errors in a session's log after a mark, less the allowed ones."""
    text = log.read_text()
    at = text.find(start_mark)
    if at < 0:
        raise ViewError(f"{log} lacks the mark '{start_mark}'")
    return [line for line in text[at:].splitlines()
            if re.match(r"(Warning|Error)\b", line) and not any(re.search(pattern, line) for pattern in allowed)]


def slack_value(text):
    return None if text == "none" else float(text)


def model_sessions(args, corner):
    args.work.mkdir(parents=True, exist_ok=True)
    budgets = args.work / f"budgets_{corner}.sdc"
    flat, flat_log = run_session(args, f"flat_{corner}", {
        "VIEWS_SESSION": "flat", "VIEWS_CORNER": corner, "VIEWS_NETLIST": args.final / f"{args.design}.v",
        "VIEWS_TOP": args.design, "VIEWS_SPEF": args.final / f"{args.design}.spef", "VIEWS_SDC": args.func_sdc,
        "VIEWS_BUDGETS": budgets})
    model, model_log = run_session(args, f"model_{corner}", {
        "VIEWS_SESSION": "model", "VIEWS_CORNER": corner, "VIEWS_NETLIST": args.work / "wrapper.v",
        "VIEWS_TOP": f"{args.design}_wrapper", "VIEWS_MODEL": args.views / f"{args.design}_{corner}.lib",
        "VIEWS_BUDGETS": budgets, "VIEWS_FLAT_RESULT": args.work / f"flat_{corner}.txt"})
    return budgets, flat, flat_log, model, model_log


def write_wrapper(args, netlist):
    """A top with the block's ports and one instance of its timing model."""
    buses = {}
    for port, direction in netlist.ports.items():
        found = re.fullmatch(r"(.+)\[(\d+)\]", port)
        name, bit = (found.group(1), int(found.group(2))) if found else (port, None)
        entry = buses.setdefault(name, {"direction": direction, "bits": []})
        if entry["direction"] != direction:
            raise ViewError(f"bus {name} has ports of two directions")
        if bit is not None:
            entry["bits"].append(bit)
    lines = [f"module {args.design}_wrapper ({', '.join(buses)});"]
    for name, entry in buses.items():
        bits = sorted(entry["bits"])
        if bits and bits != list(range(bits[0], bits[-1] + 1)):
            raise ViewError(f"bus {name} has gaps")
        width = f" [{bits[-1]}:{bits[0]}]" if bits else ""
        lines.append(f"  {entry['direction']}{width} {name};")
    lines.append(f"  {args.design} u_{args.design} ({', '.join(f'.{name}({name})' for name in buses)});")
    lines.append("endmodule")
    args.work.mkdir(parents=True, exist_ok=True)
    (args.work / "wrapper.v").write_text("\n".join(lines) + "\n")


def by_kind(lines, kind):
    return [line[1:] for line in lines if line[0] == kind]


def latency_free_ports(budgets):
    """Ports that start a set_max_delay -ignore_clock_latency in the written constraints."""
    ports = set()
    text = need(budgets).read_text().replace("\\\n", " ")
    for statement in text.splitlines():
        if statement.startswith("set_max_delay") and "-ignore_clock_latency" in statement:
            start = re.search(r"-from (.*?)(?: -through| -to| [-\d.]+$)", statement)
            if start:
                ports.update(re.findall(r"get_ports \{([^}]*)\}", start.group(1)))
    return ports


def compare_model(corner, budgets, flat, flat_log, model, model_log, report):
    for name, log in (("flat", flat_log), ("model", model_log)):
        warnings = log_warnings(log, LIBRARIES_READ, ALLOWED_WARNINGS)
        for line in warnings[:5]:
            report.note(line)
        report.line(f"{name}_{corner}_warnings", len(warnings), "=0", not warnings)

    # A bound that ignores clock latency can't be kept by the model, whose setup arcs carry the
    # early clock arrival at the capturing register. Such a group is held to the flat slack plus
    # that arrival.
    free = latency_free_ports(budgets)
    flat_groups = {(line[0], line[1]): line[2:] for line in by_kind(flat, "group")}
    model_groups = {(line[0], line[1]): slack_value(line[2]) for line in by_kind(model, "group")}
    if set(flat_groups) != set(model_groups) or not flat_groups:
        raise ViewError(f"{corner}: the flat block and the model give different port groups")
    misses = 0
    print(f"{'group':20} {'side':6} {'flat_ps':>10} {'model_ps':>10} {'diff_ps':>8}")
    for (name, side) in sorted(flat_groups):
        values = flat_groups[(name, side)]
        flat_slack, model_slack = slack_value(values[0]), model_groups[(name, side)]
        extra = 0.0
        remark = ""
        if len(values) == 8 and values[1] == "bound" and values[4] == "registers" and values[6] == "others" and (
                name in free or any(port.startswith(f"{name}[") for port in free)):
            extra = float(values[3])
            remark = (f"flat bound ignores clock latency: +{extra:.1f} at {values[2]}, least of {values[5]} registers"
                      f" ({values[7]} gate ends without a clock left out)")
        if flat_slack is None or model_slack is None:
            good = flat_slack is None and model_slack is None
            shown = ("none" if flat_slack is None else f"{flat_slack:.1f}",
                     "none" if model_slack is None else f"{model_slack:.1f}", "")
        else:
            difference = model_slack - flat_slack - extra
            good = abs(difference) <= SLACK_TOLERANCE_PS
            shown = (f"{flat_slack:.1f}", f"{model_slack:.1f}", f"{difference:+.1f}")
        misses += not good
        print(f"{name:20} {side:6} {shown[0]:>10} {shown[1]:>10} {shown[2]:>8} {'' if good else 'FAIL'} {remark}".rstrip())
    report.line(f"model_{corner}_port_groups_off", misses, f"=0 of {len(flat_groups)} (+-{SLACK_TOLERANCE_PS:g} ps)", misses == 0)

    flat_latency = {line[0]: (float(line[1]), float(line[2])) for line in by_kind(flat, "latency")}
    model_latency = {line[0]: (float(line[1]), float(line[2])) for line in by_kind(model, "latency")}
    if set(flat_latency) != set(model_latency) or not flat_latency:
        raise ViewError(f"{corner}: the flat block and the model have different clocks")
    for clock in sorted(flat_latency):
        (flat_least, flat_greatest), (model_least, model_greatest) = flat_latency[clock], model_latency[clock]
        error = max(abs(model_least - flat_least), abs(model_greatest - flat_greatest))
        report.line(f"model_{corner}_{clock}_insertion_ps",
                    f"{model_least:.1f}..{model_greatest:.1f}",
                    f"flat {flat_least:.1f}..{flat_greatest:.1f} +-{LATENCY_TOLERANCE_PS:g}",
                    error <= LATENCY_TOLERANCE_PS)
    left = by_kind(model, "inner_constraints_left_out")
    if not left:
        raise ViewError(f"model_{corner} did not count the constraints it left out")
    report.note(f"{left[0][0]} constraints on inner cells and pins left out of the wrapper")


# Clock gates in a copy of the kit's libraries for the SDC sessions
#
# The kit's integrated clock gates carry, from CLK to GCLK, an unconditional arc with both edges
# and two falling arcs with a 'when' on ENA and SE. OpenSTA disables an unconditional arc once a
# conditional one between the same pins is held true by constants. The shift-mode SDC holds
# scan_en, and so every gate's SE, at 1, which holds '(ENA) + (!ENA * SE)' true: the rising edge
# then stops at every clock gate, and the registers behind them and the port budgets that count
# from them go untimed (run r17: two reference pins without a clock, output WNS 'none'). The copy
# drops the 'when' of those arcs, so that all three stay enabled, as they are in functional mode
# where no constant decides them. Delay tables and every other group stay as the kit has them.

GATE_CELL = re.compile(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
GROUP_OPEN = re.compile(r"\s*(\w+)\s*\(([^)]*)\)\s*\{")


def gate_arcs_unconditional(text):
    """Library text with the 'when' of every timing group on a clock gate's output dropped, and
    the number dropped. Groups are followed by their braces outside strings and comments."""
    stack = []
    gate_cells = set()
    kept = []
    dropped = 0
    quoted = commented = False
    for number, line in enumerate(text.split("\n"), 1):
        stripped = line.strip()
        if (not quoted and not commented and re.match(r"when\s*:", stripped) and len(stack) >= 3
                and stack[-1][0] == "timing" and stack[-2][0] == "pin" and stack[-2][2]
                and stack[-3][0] == "cell" and stack[-3][1] in gate_cells):
            if not stripped.endswith(";") or stripped.count('"') != 2:
                raise ViewError(f"library line {number}: a 'when' that does not end on its line")
            dropped += 1
            continue
        kept.append(line)
        if not quoted and not commented:
            if stripped.startswith("clock_gating_integrated_cell") and stack and stack[-1][0] == "cell":
                gate_cells.add(stack[-1][1])
            if re.match(r"clock_gate_out_pin\s*:\s*true", stripped) and stack and stack[-1][0] == "pin":
                stack[-1][2] = True
        at = 0
        position = 0
        while position < len(line):
            pair = line[position:position + 2]
            character = line[position]
            if commented:
                if pair == "*/":
                    commented = False
                    position += 1
            elif quoted:
                if character == "\\":
                    position += 1
                elif character == '"':
                    quoted = False
            elif pair == "/*":
                commented = True
                position += 1
            elif character == '"':
                quoted = True
            elif character == "{":
                head = re.search(r"(\w+)\s*\(([^)]*)\)\s*$", line[at:position])
                stack.append([head.group(1), head.group(2).strip().strip('"'), False] if head else ["", "", False])
                at = position + 1
            elif character == "}":
                if not stack:
                    raise ViewError(f"library line {number}: a closing brace without a group")
                stack.pop()
                at = position + 1
            elif character == ";":
                at = position + 1
            position += 1
    if stack or quoted or commented:
        raise ViewError("library ends inside a group, a string or a comment")
    return "\n".join(kept), dropped


def gate_library_copies(args, tech):
    """Copies, in the work folder, of each library of any corner that has a clock gate."""
    folder = args.work / "libraries"
    folder.mkdir(parents=True, exist_ok=True)
    dropped = {}
    for corner in args.corners:
        for library in tech[f"lib,{corner}"]:
            path = need(Path(library))
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as file:
                text = file.read()
            if "clock_gating_integrated_cell" not in text:
                continue
            copy, count = gate_arcs_unconditional(text)
            if count == 0:
                raise ViewError(f"{path} has clock gates without a conditional arc on their output")
            (folder / path.name.removesuffix(".gz")).write_text(copy)
            dropped[path.name] = count
    if not dropped:
        raise ViewError("no library of the set-up holds a clock gate")
    return folder, dropped


def sdc_session(args, mode, corner):
    lines, log = run_session(args, f"sdc_{mode}_{corner}", {
        "VIEWS_SESSION": "sdc", "VIEWS_CORNER": corner, "VIEWS_NETLIST": args.views / f"{args.design}.v",
        "VIEWS_TOP": args.design, "VIEWS_SPEF": args.signoff_parasitics / f"{corner}.spef",
        "VIEWS_SDC": args.views / f"{args.design}_{mode}_{corner}.sdc", "VIEWS_LIBRARY_DIR": args.work / "libraries"})
    return lines, log


def read_signoff(path):
    """Worst slack of each sign-off item in ps, by its name (setup/func/SS and so on)."""
    try:
        report = json.loads(need(path).read_text())
    except json.JSONDecodeError as error:
        raise ViewError(f"{path}: {error}")
    check = report.get("checks", {}).get("slack")
    if check is None or "slack" in report.get("not_run", []):
        raise ViewError(f"{path} holds no slack check (verdict {report.get('verdict')})")
    slacks = {}
    for item in check.get("items", []):
        found = re.match(r"(-?[\d.]+(?:e-?\d+)?) ns\b", item.get("text", ""))
        if found:
            slacks[item["name"]] = 1000 * float(found.group(1))
    figures = report.get("figures", {})
    for mode in MODES:
        for corner in CORNERS:
            for side in ("setup", "hold"):
                figure = figures.get(f"{side}_slack_{mode}_{corner}_ns")
                if isinstance(figure, (int, float)):
                    slacks[f"{side}/{mode}/{corner}"] = 1000 * figure
    return slacks


def compare_sdc(mode, corner, lines, log, signoff, report):
    name = f"sdc_{mode}_{corner}"
    warnings = log_warnings(log, LIBRARIES_READ, ALLOWED_WARNINGS)
    for line in warnings[:5]:
        report.note(line)
    report.line(f"{name}_warnings", len(warnings), "=0", not warnings)
    references = [line[0] for line in by_kind(lines, "unclocked_reference")]
    for pin in references[:3]:
        report.note(f"reference pin {pin} has no clock")
    report.line(f"{name}_unclocked_reference_pins", len(references), "=0", not references)
    wns = {line[0]: slack_value(line[1]) for line in by_kind(lines, "wns")}
    for side in ("setup", "hold", "output_setup", "output_hold"):
        item = f"{side}/{mode}/{corner}"
        if item not in signoff:
            raise ViewError(f"the sign-off report has no slack for {item}")
        if side not in wns:
            raise ViewError(f"session {name} gave no {side} slack")
        found = wns[side]
        good = found is not None and abs(found - signoff[item]) <= WNS_TOLERANCE_PS
        shown = "none" if found is None else f"{found:.2f}"
        report.line(f"{name}_{side}_wns_ps", shown, f"sign-off {signoff[item]:.2f} +-{WNS_TOLERANCE_PS:g}", good)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True, help="folder of the hand-off views")
    parser.add_argument("--final", type=Path, required=True, help="folder of the final DEF, netlist and SPEF")
    parser.add_argument("--design", required=True)
    parser.add_argument("--tech", type=Path, required=True, help="tech.tcl of the technology set-up")
    parser.add_argument("--settings", type=Path, required=True, help="flow settings with the pin plan")
    parser.add_argument("--func-sdc", type=Path, required=True, help="functional constraints of the block")
    parser.add_argument("--signoff", type=Path, required=True, help="report.json of the whole sign-off run")
    parser.add_argument("--signoff-parasitics", type=Path, required=True, help="the sign-off's SPEF folder, one file a corner")
    parser.add_argument("--sta", default="sta", help="command of the timer")
    parser.add_argument("--work", type=Path, required=True, help="folder for the sessions' files and logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--parts", nargs="+", default=list(PARTS), choices=PARTS)
    args = parser.parse_args()
    args.tech = args.tech.resolve()
    args.work.mkdir(parents=True, exist_ok=True)
    report = Report()

    try:
        tech = read_tech_tcl(args.tech)
        need(args.func_sdc)
        if "abstract" in args.parts:
            netlist, die = check_abstract(args, tech, report)
            check_netlist(args, netlist, report)
            check_spef(args, args.corners, report)
            check_gds(args, die, report)
        else:
            netlist = read_netlist(args.views / f"{args.design}.v")
        signoff = read_signoff(args.signoff) if "sdc" in args.parts else {}
        if "sdc" in args.parts:
            _, dropped = gate_library_copies(args, tech)
            report.note("clock gates' output arcs made unconditional for the SDC sessions: "
                        + ", ".join(f"{name} {count}" for name, count in sorted(dropped.items())))

        jobs = {}
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            if "model" in args.parts:
                write_wrapper(args, netlist)
                for corner in args.corners:
                    jobs[("model", corner)] = pool.submit(model_sessions, args, corner)
            if "sdc" in args.parts:
                for mode in MODES:
                    for corner in args.corners:
                        jobs[("sdc", mode, corner)] = pool.submit(sdc_session, args, mode, corner)
            for key, job in jobs.items():
                if key[0] == "model":
                    compare_model(key[1], *job.result(), report)
                else:
                    compare_sdc(key[1], key[2], *job.result(), signoff, report)
    except ViewError as error:
        fail(str(error))

    left_out = [part for part in PARTS if part not in args.parts] + [corner for corner in CORNERS if corner not in args.corners]
    scope = f", partial run without {' '.join(left_out)}" if left_out else ""
    good = not report.misses
    print(f"check_views: {'PASS' if good else 'FAIL'}" + ("" if good else f" ({len(report.misses)} misses)") + scope)
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
