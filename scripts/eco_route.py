#!/usr/bin/env python3
"""DEF work of the metal-only ECO: the scratch layout with every other net held, the splice of the
new wiring into the patched layout, and the comparison of the result with its start."""

import argparse
import re
import sys
import time
from pathlib import Path

SECTION_START = re.compile(r"^([A-Z]+) (\d+) ;$")


def fail(message):
    print(f"eco_route: {message}")
    print("eco_route: FAIL")
    sys.exit(1)


class Def:
    """A DEF file as its lines, with each counted section's span and the blocks of NETS by name."""

    def __init__(self, path):
        if not path.is_file():
            fail(f"{path} does not exist")
        self.path = path
        self.lines = path.read_text().split("\n")
        self.sections = {}
        open_section = None
        for number, line in enumerate(self.lines):
            if open_section:
                if line == f"END {open_section}":
                    self.sections[open_section] = (start, number)
                    open_section = None
                continue
            match = SECTION_START.match(line)
            if match:
                open_section, start = match.group(1), number
                if open_section in self.sections:
                    fail(f"{path}: two {open_section} sections")
        if open_section:
            fail(f"{path}: {open_section} has no end")
        for name in ("COMPONENTS", "NETS"):
            if name not in self.sections:
                fail(f"{path}: no {name} section")
        self.nets = self.blocks("NETS")

    def section(self, name):
        start, end = self.sections[name]
        return self.lines[start:end + 1]

    def blocks(self, name):
        """Blocks of a section by name, each as its lines, in the file's order."""
        start, end = self.sections[name]
        blocks = {}
        current = None
        for line in self.lines[start + 1:end]:
            if line.startswith("    - ") and current is None:
                current = line.split()[1]
                if current in blocks:
                    fail(f"{self.path}: {name} holds {current} twice")
                blocks[current] = []
            if current is None:
                fail(f"{self.path}: {name} line outside a block: '{line}'")
            blocks[current].append(line)
            if line.rstrip().endswith(";"):
                current = None
        if current is not None:
            fail(f"{self.path}: {name} block {current} has no end")
        declared = int(SECTION_START.match(self.lines[start]).group(2))
        if declared != len(blocks):
            fail(f"{self.path}: {name} declares {declared} and holds {len(blocks)}")
        return blocks

    def outside(self):
        """Lines that belong to no counted section."""
        inside = set()
        for start, end in self.sections.values():
            inside.update(range(start, end + 1))
        return [line for number, line in enumerate(self.lines) if number not in inside]


def read_changed(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    names = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    if not names:
        fail(f"{path} names no net")
    if len(set(names)) != len(names):
        fail(f"{path} names a net twice")
    return names


def layer_rules(lef):
    """Default width and spacing of each routing layer of the technology LEF, and the metal shapes
    of each of its vias, in database units."""
    values = {}
    shapes = {}
    layer = via = via_layer = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] in ("LAYER", "VIA") and not line.startswith(" "):
            layer, via = (words[1], None) if words[0] == "LAYER" else (None, words[1])
            if via:
                shapes[via] = []
        elif words[:1] == ["END"] and words[1:2] in ([layer], [via]):
            layer = via = None
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            values.setdefault(layer, {})
        elif layer in values and len(words) >= 3 and words[0] in ("WIDTH", "SPACING") and words[2] == ";":
            values[layer].setdefault(words[0], round(float(words[1]) * 1000))
        elif via and words[:1] == ["LAYER"]:
            via_layer = words[1]
        elif via and words[:1] == ["RECT"]:
            box = tuple(round(float(value) * 1000) for value in words[1:5])
            shapes[via].append((via_layer, box))
    layers = {layer: (found["WIDTH"], found.get("SPACING", 0)) for layer, found in values.items() if "WIDTH" in found}
    if not layers:
        fail(f"{lef}: no layer widths")
    vias = {via: [(name, box) for name, box in boxes if name in layers] for via, boxes in shapes.items()}
    return layers, vias


def nondefault_rules(design):
    """Width and spacing of each layer of each non-default rule, in database units."""
    rules = {}
    if "NONDEFAULTRULES" not in design.sections:
        return rules
    rule = None
    for line in design.section("NONDEFAULTRULES")[1:-1]:
        words = line.split()
        if words[:1] == ["-"]:
            rule = words[1]
            rules[rule] = {}
        elif words[:2] == ["+", "LAYER"] and "WIDTH" in words and "SPACING" in words:
            rules[rule][words[2]] = (int(words[words.index("WIDTH") + 1]), int(words[words.index("SPACING") + 1]))
    return rules


def tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def net_head(name, block):
    """The net's connections, as text, and the words that follow them."""
    words = tokens(" ".join(block).rstrip().rstrip(";"))
    if words[:2] != ["-", name]:
        fail(f"net {name}: block starts with {words[:2]}")
    index = 2
    connections = []
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        connections.append(" ".join(words[index:end + 1]))
        index = end + 1
    return connections, words[index:]


def held_shapes(name, block, tech, rules):
    """The net's connections, use and wiring: wires and patches as rectangles, each with the
    spacing that its rule asks beyond the layer's own, and vias as they are."""
    connections, words = net_head(name, block)
    index = 0
    use = "SIGNAL"
    rule = None
    wires = []
    vias = []
    while index < len(words):
        if words[index] != "+":
            fail(f"net {name}: unread word '{words[index]}'")
        key = words[index + 1]
        if key == "USE":
            use = words[index + 2]
            index += 3
        elif key == "NONDEFAULTRULE":
            rule = words[index + 2]
            if rule not in rules:
                fail(f"net {name}: rule {rule} is not in the file")
            index += 3
        elif key == "ROUTED":
            index = read_routing(name, words, index + 2, tech, rules.get(rule, {}), wires, vias)
        else:
            fail(f"net {name}: unread attribute '+ {key}'")
    return connections, use, wires, vias


def read_routing(name, words, index, tech, rule, wires, vias):
    """Reads one ROUTED statement with its NEW parts from words[index], the first layer name. A via
    under a non-default rule also gives its metal pads, with the rule's extra spacing."""
    layers, via_shapes = tech
    while True:
        layer = words[index]
        index += 1
        taper = False
        if words[index] == "TAPER":
            taper = True
            index += 1
        if layer not in layers:
            fail(f"net {name}: layer {layer} has no width")
        width, spacing = layers[layer]
        if not taper and layer in rule:
            width, spacing = rule[layer][0], max(spacing, rule[layer][1])
        extra = spacing - layers[layer][1]
        previous = None
        while index < len(words) and words[index] not in ("NEW", "+"):
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                index = end + 1
                if len(values) not in (2, 3):
                    fail(f"net {name}: point {values}")
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                reach = int(values[2]) if len(values) == 3 else width // 2
                point = (x, y, reach)
                if previous is not None:
                    wires.append((layer, wire_box(name, previous, point, width), extra))
                previous = point
            elif word == "RECT":
                if previous is None or words[index + 1] != "(" or words[index + 6] != ")":
                    fail(f"net {name}: patch without a point")
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                x, y = previous[0], previous[1]
                wires.append((layer, (x + dx1, y + dy1, x + dx2, y + dy2), extra))
                index += 7
            elif word in ("MASK", "VIRTUAL", "STYLE", "TAPERRULE"):
                fail(f"net {name}: '{word}' is not read")
            else:
                if previous is None:
                    fail(f"net {name}: via {word} without a point")
                vias.append((layer, previous[0], previous[1], word))
                if rule and not taper:
                    if word not in via_shapes:
                        fail(f"net {name}: via {word} has no shapes in the technology LEF")
                    for pad_layer, (x1, y1, x2, y2) in via_shapes[word]:
                        pad_extra = max(0, rule.get(pad_layer, (0, 0))[1] - layers[pad_layer][1])
                        if pad_extra:
                            x, y = previous[0], previous[1]
                            wires.append((pad_layer, (x + x1, y + y1, x + x2, y + y2), pad_extra))
                index += 1
        if index < len(words) and words[index] == "NEW":
            index += 1
            continue
        return index


def wire_box(name, start, end, width):
    """A regular wire reaches half its width past each end point unless the point gives its own
    extension."""
    (x1, y1, reach1), (x2, y2, reach2) = start, end
    half = width // 2
    if width % 2:
        fail(f"net {name}: odd width {width}")
    if (x1, y1) == (x2, y2):
        reach = max(reach1, reach2)
        return (x1 - reach, y1 - reach, x1 + reach, y1 + reach)
    if y1 == y2:
        if x1 > x2:
            (x1, reach1), (x2, reach2) = (x2, reach2), (x1, reach1)
        return (x1 - reach1, y1 - half, x2 + reach2, y1 + half)
    if x1 == x2:
        if y1 > y2:
            (y1, reach1), (y2, reach2) = (y2, reach2), (y1, reach1)
        return (x1 - half, y1 - reach1, x1 + half, y2 + reach2)
    fail(f"net {name}: diagonal wire from {start} to {end}")


def special_block(name, connections, use, wires, vias):
    """A special path stops at its points, so each rectangle goes as a path along its longer side,
    as wide as its shorter one. One of odd width has no middle on the grid and goes as a RECT.
    The router keeps only the layer's spacing from special wiring, so a shape whose rule asks
    for more is widened by the difference. The held shapes serve the scratch layout alone."""
    paths = [f"{layer} 0 ( {x} {y} ) {via}" for layer, x, y, via in vias]
    rects = []
    for layer, (x1, y1, x2, y2), extra in wires:
        x1, y1, x2, y2 = x1 - extra, y1 - extra, x2 + extra, y2 + extra
        if x2 - x1 >= y2 - y1:
            width, middle = y2 - y1, (y1 + y2) // 2
            points = f"( {x1} {middle} ) ( {x2} {middle} )"
        else:
            width, middle = x2 - x1, (x1 + x2) // 2
            points = f"( {middle} {y1} ) ( {middle} {y2} )"
        if width <= 0:
            fail(f"net {name}: empty shape on {layer}")
        if width % 2:
            rects.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        else:
            paths.append(f"{layer} {width} {points}")
    head = " ".join(["-", name] + connections + ["+", "USE", use])
    lines = [f"    {head}"]
    lines.extend(f"      {'+ ROUTED' if number == 0 else 'NEW'} {path}" for number, path in enumerate(paths))
    lines.extend(rects)
    lines[-1] += " ;"
    return lines


def held(args):
    started = time.monotonic()
    design = Def(args.defin)
    changed = read_changed(args.changed)
    missing = [name for name in changed if name not in design.nets]
    if missing:
        fail(f"changed nets not in {args.defin}: {', '.join(missing)}")
    tech = layer_rules(args.lef)
    rules = nondefault_rules(design)

    special = []
    held_count = 0
    shape_count = 0
    widened = 0
    for name, block in design.nets.items():
        if name in changed:
            continue
        connections, use, wires, vias = held_shapes(name, block, tech, rules)
        special.extend(special_block(name, connections, use, wires, vias))
        held_count += 1
        shape_count += len(wires) + len(vias)
        widened += sum(extra > 0 for _, _, extra in wires)

    lines = design.lines
    special_start, special_end = design.sections.get("SPECIALNETS", (None, None))
    nets_start, nets_end = design.sections["NETS"]
    out = []
    if special_start is None:
        out.extend(lines[:nets_start])
        out.append(f"SPECIALNETS {held_count} ;")
        out.extend(special)
        out.append("END SPECIALNETS")
    else:
        count = int(SECTION_START.match(lines[special_start]).group(2))
        out.extend(lines[:special_start])
        out.append(f"SPECIALNETS {count + held_count} ;")
        out.extend(lines[special_start + 1:special_end])
        out.extend(special)
        out.extend(lines[special_end:nets_start])
    out.append(f"NETS {len(changed)} ;")
    for name in changed:
        out.extend(design.nets[name])
    out.extend(lines[nets_end:])
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(out))
    print(f"eco_route: {held_count} nets held with {shape_count} shapes ({widened} widened to their rule's "
          f"spacing), {len(changed)} nets left to route, "
          f"{time.monotonic() - started:.1f} s")


def splice(args):
    started = time.monotonic()
    patched = Def(args.defin)
    routed = Def(args.routed)
    changed = read_changed(args.changed)

    # The scratch session may add no cell and change no placement, and its held wiring must come
    # out of the route as it went in.
    if patched.section("COMPONENTS") != routed.section("COMPONENTS"):
        fail(f"the components of {args.routed} differ from those of {args.defin}")
    held = Def(args.held)
    for section in ("COMPONENTS", "SPECIALNETS"):
        if held.section(section) != routed.section(section):
            fail(f"the {section} of {args.routed} differ from those of {args.held}")
    if set(routed.nets) != set(changed):
        extra = sorted(set(routed.nets) - set(changed))
        lost = sorted(set(changed) - set(routed.nets))
        fail(f"{args.routed} has other nets than the changed ones (more: {extra[:5]}, missing: {lost[:5]})")

    # Each net keeps its connections, and every one with two pins or more gets wiring.
    for name in changed:
        old_connections, _ = net_head(name, patched.nets[name])
        new_connections, words = net_head(name, routed.nets[name])
        if sorted(old_connections) != sorted(new_connections):
            fail(f"net {name}: the router's connections differ from the patched layout's")
        if len(old_connections) >= 2 and "ROUTED" not in words:
            fail(f"net {name}: {len(old_connections)} pins and no wiring after routing")

    # A via that the router defined in the scratch layout would be missing from the patched one.
    lines = list(patched.lines)
    if "VIAS" in routed.sections:
        known = patched.blocks("VIAS") if "VIAS" in patched.sections else {}
        new_vias = {name: block for name, block in routed.blocks("VIAS").items() if name not in known}
        if new_vias:
            fail(f"the router defined vias of its own ({', '.join(sorted(new_vias))}), which are not spliced")

    nets_start, nets_end = patched.sections["NETS"]
    out = lines[:nets_start + 1]
    for name, block in patched.nets.items():
        out.extend(routed.nets[name] if name in changed else block)
    out.extend(lines[nets_end:])
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(out))
    print(f"eco_route: {len(changed)} nets spliced into {args.out}, {time.monotonic() - started:.1f} s")


def compare(args):
    started = time.monotonic()
    start = Def(args.start)
    final = Def(args.final)
    changed = set(read_changed(args.changed))
    faults = []

    # Every section but the nets is the start's, cells, fill, pins and supplies included.
    for name in sorted(set(start.sections) | set(final.sections)):
        if name == "NETS":
            continue
        if name not in start.sections or name not in final.sections:
            faults.append(f"section {name} is only in one file")
        elif start.section(name) != final.section(name):
            faults.append(f"section {name} differs")
    if start.outside() != final.outside():
        faults.append("the lines outside the sections (header, rows, tracks) differ")

    differing = sorted(name for name in set(start.nets) | set(final.nets)
                       if start.nets.get(name) != final.nets.get(name))
    unexpected = [name for name in differing if name not in changed]
    removed = [name for name in start.nets if name not in final.nets]
    added = [name for name in final.nets if name not in start.nets]
    same = sorted(changed - set(differing))
    if unexpected:
        faults.append(f"{len(unexpected)} nets outside the changed list differ: {', '.join(unexpected[:10])}")
    if removed:
        faults.append(f"{len(removed)} nets were removed: {', '.join(removed[:10])}")

    lines = [f"start {args.start}", f"final {args.final}",
             f"nets: {len(start.nets)} at the start, {len(final.nets)} at the end, {len(added)} added",
             f"nets whose text differs: {len(differing)}, of {len(changed)} changed"]
    lines.extend(f"  {name}{' (added)' if name in added else ''}" for name in differing)
    if same:
        lines.append(f"changed nets with the start's text: {', '.join(same)}")
    lines.extend(f"fault: {fault}" for fault in faults)
    lines.append(f"eco_route compare: {'FAIL' if faults else 'PASS'}, {time.monotonic() - started:.1f} s")
    text = "\n".join(lines) + "\n"
    if args.report:
        args.report.write_text(text)
    print(text, end="")
    sys.exit(1 if faults else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("held", help="the scratch layout, with every net but the changed ones held")
    command.add_argument("--def", dest="defin", type=Path, required=True, help="patched layout")
    command.add_argument("--changed", type=Path, required=True, help="changed nets, one a line")
    command.add_argument("--lef", type=Path, required=True, help="technology LEF, for the layer widths and spacings")
    command.add_argument("--out", type=Path, required=True)
    command.set_defaults(run=held)

    command = commands.add_parser("splice", help="the changed nets' new wiring into the patched layout")
    command.add_argument("--def", dest="defin", type=Path, required=True, help="patched layout")
    command.add_argument("--held", type=Path, required=True, help="scratch layout as the router read it")
    command.add_argument("--routed", type=Path, required=True, help="scratch layout after routing")
    command.add_argument("--changed", type=Path, required=True)
    command.add_argument("--out", type=Path, required=True)
    command.set_defaults(run=splice)

    command = commands.add_parser("compare", help="the final layout against its start")
    command.add_argument("--start", type=Path, required=True)
    command.add_argument("--final", type=Path, required=True)
    command.add_argument("--changed", type=Path, required=True)
    command.add_argument("--report", type=Path)
    command.set_defaults(run=compare)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
