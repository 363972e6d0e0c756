#!/usr/bin/env python3
"""Writes a smaller copy of an 8-bit RGB or RGBA PNG: each block of factor x
factor pixels becomes its mean, and each channel keeps its top bits, so that
the README's picture stays small."""
import argparse
import struct
import sys
import zlib

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--factor", type=int, default=3)
parser.add_argument("--bits", type=int, default=5, help="bits kept of each channel")
args = parser.parse_args()

data = open(args.source, "rb").read()
if data[:8] != b"\x89PNG\r\n\x1a\n":
    sys.exit(f"shrink_png: {args.source} is not a PNG")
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
    sys.exit(f"shrink_png: {args.source} has no header")
width, height, depth, colour, _, _, interlace = header
channels = {2: 3, 6: 4}.get(colour)
if depth != 8 or channels is None or interlace:
    sys.exit(f"shrink_png: only 8-bit RGB or RGBA without interlace, not depth {depth} colour {colour}")

# Scanline filters undone row by row
raw = zlib.decompress(compressed)
stride = width * channels
pixels = numpy.zeros((height, stride), dtype=numpy.uint8)
previous = numpy.zeros(stride, dtype=numpy.int32)
for row in range(height):
    start = row * (stride + 1)
    kind = raw[start]
    line = numpy.frombuffer(raw, dtype=numpy.uint8, count=stride, offset=start + 1).astype(numpy.int32)
    if kind == 0:
        current = line
    elif kind == 2:
        current = (line + previous) & 255
    else:
        current = numpy.zeros(stride, dtype=numpy.int32)
        for index in range(stride):
            left = current[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                predictor = left
            elif kind == 3:
                predictor = (left + up) // 2
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                predictor = (left, up, corner)[distances.index(min(distances))]
            else:
                sys.exit(f"shrink_png: unknown filter {kind} in row {row}")
            current[index] = (line[index] + predictor) & 255
    pixels[row] = current
    previous = current
image = pixels.reshape(height, width, channels)[:, :, :3].astype(numpy.float64)

# Block means and fewer levels
factor = args.factor
small_height, small_width = height // factor, width // factor
blocks = image[:small_height * factor, :small_width * factor].reshape(small_height, factor, small_width, factor, 3)
small = blocks.mean(axis=(1, 3))
step = 2 ** (8 - args.bits)
small = (numpy.floor(small / step) * step + step // 2).clip(0, 255).astype(numpy.uint8)

rows = b"".join(b"\x00" + small[row].tobytes() for row in range(small_height))


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", small_width, small_height, 8, 2, 0, 0, 0)) + \
    chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
open(args.target, "wb").write(png)
print(f"shrink_png: {width} x {height} to {small_width} x {small_height}, {len(png)} bytes")
