#!/usr/bin/env python3
"""Signal pins of the hand-off abstract against the kit's routing tracks.

The GPU places the block's copies over its own track grid, which has the platform's offsets and
pitches. A pin whose centre lies off its layer's tracks (in y on a horizontal layer, in x on a
vertical one) cannot be reached there by a plain wire. Every signal pin of the abstract must lie
on a track with the block at its own orientation. The report also counts, for information, the
pins that would lie on a track in a copy mirrored about each axis, and the origin step that
keeps every pin layer on its tracks.
"""

import argparse
import math
import re
import sys
from fractions import Fraction
from pathlib import Path

TOLERANCE_UM = Fraction("0.0005")


def fail(message):
    print(f"pin_tracks: {message}")
    print("pin_tracks: FAIL")
    sys.exit(1)


def tcl_value(tech_tcl, name):
    match = re.search(rf"^set tech\({re.escape(name)}\) (.+)$", tech_tcl.read_text(), re.M)
    if not match:
        fail(f"{tech_tcl} does not set tech({name})")
    return match.group(1).strip().strip("{}").split()


def layer_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*LAYER (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.S | re.M):
            name, body = match.groups()
            if re.search(r"TYPE\s+ROUTING", body):
                direction = re.search(r"DIRECTION\s+(HORIZONTAL|VERTICAL)", body)
                if not direction:
                    fail(f"{path}: routing layer {name} has no direction")
                directions[name] = direction.group(1)
    if not directions:
        fail("no routing layer in the technology LEF")
    return directions


def track_grids(tracks_tcl):
    """For each layer: lists of (offset, pitch) in um, for x (vertical tracks) and y (horizontal)."""
    grids = {}
    pattern = re.compile(r"^make_tracks (\S+) -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)\s*$")
    for line in tracks_tcl.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{tracks_tcl}: unparsed line '{line}'")
        layer, x_offset, x_pitch, y_offset, y_pitch = match.groups()
        grid = grids.setdefault(layer, {"x": [], "y": []})
        grid["x"].append((Fraction(x_offset), Fraction(x_pitch)))
        grid["y"].append((Fraction(y_offset), Fraction(y_pitch)))
    if not grids:
        fail(f"{tracks_tcl} holds no tracks")
    return grids


def on_track(value, grid):
    for offset, pitch in grid:
        steps = (Fraction(value) - offset) / pitch
        if abs(steps - round(steps)) * pitch <= TOLERANCE_UM:
            return True
    return False


def abstract_pins(lef):
    text = lef.read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        fail(f"{lef} has no SIZE")
    width, height = (Fraction(value) for value in size.groups())
    pins = []
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.S | re.M):
        name, body = match.groups()
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        layer = None
        shapes = 0
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 6:
                    fail(f"{lef}: pin {name} has a shape without a layer or with too few corners")
                x1, y1, x2, y2 = (Fraction(value) for value in words[1:5])
                pins.append((name, layer, (x1 + x2) / 2, (y1 + y2) / 2))
                shapes += 1
            elif words[:1] in (["POLYGON"], ["VIA"]):
                fail(f"{lef}: pin {name} has a {words[0]} shape, which this check does not read")
        if shapes == 0:
            fail(f"{lef}: signal pin {name} has no shape")
    if not pins:
        fail(f"{lef} has no signal pins")
    return width, height, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", type=Path, required=True, help="the hand-off abstract")
    parser.add_argument("--tech", type=Path, required=True, help="tech.tcl of the set-up")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    if not args.lef.is_file():
        fail(f"{args.lef} does not exist")
    if not args.tech.is_file():
        fail(f"{args.tech} does not exist")
    platform = Path(tcl_value(args.tech, "platform")[0])
    tracks_tcl = platform / "openRoad" / "make_tracks.tcl"
    if not tracks_tcl.is_file():
        fail(f"{tracks_tcl} does not exist")
    lefs = tcl_value(args.tech, "lef")
    directions = layer_directions(lefs[:1])
    grids = track_grids(tracks_tcl)

    width, height, pins = abstract_pins(args.lef)
    counts = {}
    off = []
    for name, layer, x, y in pins:
        if layer not in directions or layer not in grids:
            fail(f"pin {name} is on {layer}, which has no direction or no tracks")
        axis, extent, centre = ("y", height, y) if directions[layer] == "HORIZONTAL" else ("x", width, x)
        grid = grids[layer][axis]
        count = counts.setdefault(layer, {"axis": axis, "pins": 0, "on": 0, "mirrored": 0})
        count["pins"] += 1
        if on_track(centre, grid):
            count["on"] += 1
        else:
            off.append(f"{name} on {layer} at {axis} = {float(centre):.4f} um")
        if on_track(extent - centre, grid):
            count["mirrored"] += 1

    # Origin step that keeps every pin layer's tracks: the least common multiple of the pitches
    # of the pin layers, in each axis.
    steps = {}
    for layer, count in counts.items():
        for offset, pitch in grids[layer][count["axis"]]:
            steps.setdefault(count["axis"], set()).add(pitch)
    origin = {}
    for axis, pitches in steps.items():
        denominator = math.lcm(*(pitch.denominator for pitch in pitches))
        numerators = [int(pitch * denominator) for pitch in pitches]
        origin[axis] = Fraction(math.lcm(*numerators), denominator)

    lines = [f"abstract {args.lef.name}: {float(width):g} x {float(height):g} um, {len(pins)} signal pin shapes"]
    for layer in sorted(counts):
        count = counts[layer]
        lines.append(f"{layer} ({count['axis']}): {count['pins']} pins, {count['on']} on a track, "
                     f"{count['mirrored']} on a track in a copy flipped in {count['axis']}")
    for axis in sorted(origin):
        lines.append(f"origin step in {axis} that keeps every pin layer on its tracks: {float(origin[axis]):g} um")
    for entry in off[:20]:
        lines.append(f"off track: {entry}")
    verdict = "PASS" if not off else "FAIL"
    lines.append(f"pin_tracks: {verdict} ({len(off)} of {len(pins)} pin shapes off their tracks)")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if not off else 1)


if __name__ == "__main__":
    main()
