#!/usr/bin/env python3
"""Rewrite a stage's stamp only when the content of its inputs has changed."""

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", type=Path)
    parser.add_argument("inputs", nargs="*", type=Path)
    parser.add_argument("--word", action="append", default=[], help="a setting or tool version that the stage depends on")
    args = parser.parse_args()

    # An input inside the checkout is named from its top, so that a checkout in another folder
    # finds its stamps unchanged.
    top = Path.cwd().resolve()
    lines = [f"word {word}" for word in args.word]
    for path in args.inputs:
        if not path.is_file():
            sys.exit(f"stamp: input {path} of {args.stamp} does not exist")
        name = path
        if path.is_absolute():
            try:
                name = path.relative_to(top)
            except ValueError:
                pass
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    text = "\n".join(lines) + "\n"

    if args.stamp.is_file() and args.stamp.read_text() == text:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(text)
    print(f"stamp: {args.stamp} changed")


if __name__ == "__main__":
    main()
