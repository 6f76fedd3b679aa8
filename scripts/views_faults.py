#!/usr/bin/env python3
"""Bad copies of the hand-off views for the view check: one pin moved, one timing arc changed."""

import argparse
import re
import sys
from pathlib import Path

PIN = "l2_req_valid"
PIN_SHIFT_UM = 2.16
ARC_PIN = "quad_ready"
ARC_CORNER = "SS"
ARC_SHIFT_PS = 20.0


def fail(message):
    sys.exit(f"views_faults: {message}")


def copy_views(views, folder, changed):
    """The folder holds links to every view but the changed one, which is written in full."""
    folder.mkdir(parents=True, exist_ok=True)
    for path in views.iterdir():
        if path.is_file() and path.name != changed:
            target = folder / path.name
            target.unlink(missing_ok=True)
            target.symlink_to(path.resolve())
    return folder / changed


def move_pin(text):
    """The pin's rectangles moved along the east edge."""
    found = re.search(rf"^  PIN {re.escape(PIN)}\n(.*?)^  END {re.escape(PIN)}\n", text, re.M | re.S)
    if not found:
        fail(f"no pin {PIN} in the abstract")

    def shift(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return f"RECT  {x0:g} {y0 + PIN_SHIFT_UM:g} {x1:g} {y1 + PIN_SHIFT_UM:g} ;"

    body, count = re.subn(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", shift, found.group(1))
    if count == 0:
        fail(f"pin {PIN} has no rectangle")
    return text[:found.start(1)] + body + text[found.end(1):]


def change_arc(text):
    """Every clock-to-output delay of the pin made later."""
    found = re.search(rf'^    pin\("{re.escape(ARC_PIN)}"\) \{{\n(.*?)^    \}}\n', text, re.M | re.S)
    if not found:
        fail(f"no pin {ARC_PIN} in the Liberty")

    def later(match):
        values = ",".join(f"{float(value) + ARC_SHIFT_PS:g}" for value in match.group(2).split(","))
        return f'{match.group(1)}"{values}"'

    body, count = re.subn(r'(cell_(?:rise|fall)\(\w+\) \{\n values\()"([^"]*)"', later, found.group(1))
    body = re.sub(r'(\n )"([-\d.,]+)"(?=,\\|\);)', later, body)
    if count == 0:
        fail(f"pin {ARC_PIN} has no delay table")
    return text[:found.start(1)] + body + text[found.end(1):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True, help="folder of the hand-off views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", type=Path, required=True, help="scratch folder for the bad copies")
    args = parser.parse_args()

    lef = args.views / f"{args.design}.lef"
    liberty = args.views / f"{args.design}_{ARC_CORNER}.lib"
    for path in (lef, liberty):
        if not path.is_file():
            fail(f"{path} does not exist")

    moved = copy_views(args.views, args.out / "moved_pin", lef.name)
    moved.write_text(move_pin(lef.read_text()))
    changed = copy_views(args.views, args.out / "changed_arc", liberty.name)
    changed.write_text(change_arc(liberty.read_text()))
    print(f"views_faults: {PIN} moved by {PIN_SHIFT_UM} um in {moved}")
    print(f"views_faults: {ARC_PIN} clock-to-output {ARC_SHIFT_PS:+g} ps in {changed}")


if __name__ == "__main__":
    main()
