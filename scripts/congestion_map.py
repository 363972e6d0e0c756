#!/usr/bin/env python3
"""Picture of global-route overflow: the die, its macros and every gcell edge
that the congestion report lists, drawn as a PNG."""
import argparse
import re
import struct
import zlib

from layout_reader import Layout, fail

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="placed or routed DEF, for the outline and the macros")
parser.add_argument("report", help="congestion report of the global route")
parser.add_argument("png", help="picture to write")
parser.add_argument("--scale", type=float, default=3.0, help="pixels per micron")
parser.add_argument("--title-rows", type=int, default=0, help="blank rows above the die")
args = parser.parse_args()

layout = Layout(args.def_file)
die_left, die_bottom, die_right, die_top = layout.die
width = int((die_right - die_left) * args.scale) + 1
height = int((die_top - die_bottom) * args.scale) + 1
pixels = [[(245, 245, 245)] * width for _ in range(height)]


def paint(box, colour, outline_only=False):
    left, bottom, right, top = box
    x0 = max(0, int((left - die_left) * args.scale))
    x1 = min(width - 1, int((right - die_left) * args.scale))
    y0 = max(0, int((bottom - die_bottom) * args.scale))
    y1 = min(height - 1, int((top - die_bottom) * args.scale))
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            if not outline_only or x in (x0, x1) or y in (y0, y1):
                pixels[height - 1 - y][x] = colour


paint(layout.core, (210, 210, 210), outline_only=True)
for comp in layout.components.values():
    if comp["block"]:
        paint(comp["box"], (120, 150, 200))

text = open(args.report).read()
markers = re.findall(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
if "violation type" in text and not markers:
    fail(f"{args.report}: markers found but none could be read")
for capacity, usage, over, left, bottom, right, top in markers:
    # A marker is one gcell; it is drawn a little larger so that it shows.
    grow = 1.5 / args.scale
    shade = min(255, 150 + 50 * int(over))
    paint((float(left) - grow, float(bottom) - grow, float(right) + grow, float(top) + grow), (shade, 20, 20))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


raw = b"".join(b"\0" + bytes(value for pixel in row for value in pixel) for row in pixels)
with open(args.png, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"{len(markers)} overflowing gcell edges drawn, {sum(int(m[2]) for m in markers)} tracks over")
