#!/usr/bin/env python3
"""Design description and file list of a patched copy of the RTL, from the block's own."""

import argparse
import json
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"design_copy: {message}")


def moved(name, source, copy):
    path = Path(name)
    if path.parts[:len(source.parts)] != source.parts:
        return name
    target = copy.joinpath(*path.parts[len(source.parts):])
    if not target.is_file():
        fail(f"{name} has no counterpart {target} in the copy")
    return target.as_posix()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--files", type=Path, default=Path("rtl/files.f"), help="the block's file list")
    parser.add_argument("--source", type=Path, default=Path("rtl"), help="folder of the block's RTL")
    parser.add_argument("--copy", type=Path, required=True, help="folder of the patched copy")
    parser.add_argument("--out", type=Path, required=True, help="design description of the copy")
    args = parser.parse_args()

    for path in (args.design, args.files):
        if not path.is_file():
            fail(f"{path} does not exist")
    design = json.loads(args.design.read_text())

    # RTL sources and include folders move to the copy, the bench and the rest stay
    if not design.get("files"):
        fail(f"{args.design} lists no RTL")
    design["files"] = [moved(name, args.source, args.copy) for name in design["files"]]
    if not any(name.startswith(args.copy.as_posix()) for name in design["files"]):
        fail(f"no file of {args.design} lies under {args.source}")
    design["inc"] = [name if not Path(name).is_relative_to(args.source) else
                     (args.copy / Path(name).relative_to(args.source)).as_posix() for name in design.get("inc", [])]

    # file list of the copy, for synthesis of the patched RTL
    lines = []
    for line in args.files.read_text().splitlines():
        entry = line.strip()
        if entry and not entry.startswith(("//", "#")):
            line = moved(entry, args.source, args.copy)
        lines.append(line)

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps(design, indent=2) + "\n")
    (args.copy / args.files.name).write_text("\n".join(lines) + "\n")
    print(f"design_copy: {args.out} and {args.copy / args.files.name} name {len(design['files'])} sources "
          f"under {args.copy}")


if __name__ == "__main__":
    main()
