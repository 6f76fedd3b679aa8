#!/usr/bin/env python3
"""Outline groups of instances of a DEF, such as the spare cell groups, on a picture of its die
drawn at a known resolution with the die as the picture's area."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy


def fail(message):
    sys.exit(f"picture_marks: {message}")


def read_png(path):
    data = path.read_bytes()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        fail(f"{path} is not a PNG")
    position = 8
    header = None
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    if header is None:
        fail(f"{path} has no header")
    width, height, depth, color, _, _, interlace = header
    if depth != 8 or color not in (2, 6) or interlace:
        fail(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    channels = 4 if color == 6 else 3
    raw = numpy.frombuffer(zlib.decompress(compressed), dtype=numpy.uint8)
    stride = width * channels
    raw = raw.reshape(height, stride + 1)
    image = numpy.zeros((height, stride), dtype=numpy.int32)
    for row in range(height):
        kind = raw[row, 0]
        line = raw[row, 1:].astype(numpy.int32)
        above = image[row - 1] if row else numpy.zeros(stride, dtype=numpy.int32)
        if kind == 0:
            image[row] = line
        elif kind == 2:
            image[row] = (line + above) & 0xFF
        elif kind in (1, 3, 4):
            out = numpy.zeros(stride, dtype=numpy.int32)
            for index in range(stride):
                left = out[index - channels] if index >= channels else 0
                upper_left = above[index - channels] if index >= channels else 0
                if kind == 1:
                    predictor = left
                elif kind == 3:
                    predictor = (left + above[index]) // 2
                else:
                    estimate = left + above[index] - upper_left
                    distances = (abs(estimate - left), abs(estimate - above[index]), abs(estimate - upper_left))
                    predictor = (left, above[index], upper_left)[distances.index(min(distances))]
                out[index] = (line[index] + predictor) & 0xFF
            image[row] = out
        else:
            fail(f"{path}: unknown filter {kind} in row {row}")
    return image.astype(numpy.uint8).reshape(height, width, channels)


def write_png(path, image):
    height, width, channels = image.shape
    rows = numpy.hstack([numpy.zeros((height, 1), dtype=numpy.uint8), image.reshape(height, width * channels)])

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    color = 6 if channels == 4 else 2
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, color, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--png", type=Path, required=True, help="picture of the die, changed in place")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--resolution", type=float, required=True, help="um per pixel")
    parser.add_argument("--pattern", default=r"spare_(\d+)_", help="instance names; the first group names the mark")
    parser.add_argument("--margin", type=float, default=1.0, help="um round each group")
    args = parser.parse_args()

    for path in (args.png, args.def_file):
        if not path.is_file():
            fail(f"{path} does not exist")
    image = read_png(args.png)
    text = args.def_file.read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    expected = (round((die[2] - die[0]) / args.resolution), round((die[3] - die[1]) / args.resolution))
    if abs(image.shape[1] - expected[0]) > 1 or abs(image.shape[0] - expected[1]) > 1:
        fail(f"the picture is {image.shape[1]} x {image.shape[0]} pixels, not the die at {args.resolution} um a pixel")

    boxes = {}
    pattern = re.compile(args.pattern)
    for found in re.finditer(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
        name = pattern.match(found.group(1))
        if not name:
            continue
        x, y = int(found.group(2)) / units, int(found.group(3)) / units
        box = boxes.setdefault(name.group(1), [x, y, x, y])
        box[0], box[1], box[2], box[3] = min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)
    if not boxes:
        fail(f"no instance of {args.def_file} matches {args.pattern}")

    mark = numpy.array([255, 0, 255, 255][:image.shape[2]], dtype=numpy.uint8)
    for x0, y0, x1, y1 in boxes.values():
        left = int((x0 - args.margin - die[0]) / args.resolution)
        right = int((x1 + 1.0 + args.margin - die[0]) / args.resolution)
        top = int((die[3] - y1 - 0.54 - args.margin) / args.resolution)
        bottom = int((die[3] - y0 + args.margin) / args.resolution)
        left, top = max(left, 0), max(top, 0)
        right, bottom = min(right, image.shape[1] - 1), min(bottom, image.shape[0] - 1)
        for width in range(2):
            image[top + width, left:right + 1] = mark
            image[bottom - width, left:right + 1] = mark
            image[top:bottom + 1, left + width] = mark
            image[top:bottom + 1, right - width] = mark
    write_png(args.png, image)
    print(f"picture_marks: {len(boxes)} groups outlined on {args.png}")


if __name__ == "__main__":
    main()
