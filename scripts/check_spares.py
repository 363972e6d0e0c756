#!/usr/bin/env python3
"""Spare cells: share of the cell area, reach of every spare type, and window density.

The window density follows "Cell spreading for detailed placement", chapter 2:
the core is cut into square windows of 25 to 100 average cell areas, the
density of a window is the cell area inside it over its area (2.8), and the
scaled density divides that by the average density of the domain (2.9).
Here the domain and each window count only the area left free by macros.
A window that holds spares must stay under 85% full, so that the wiring of
a metal-only change still reaches the spare pins; the peak, the scaled peak
and the spread measure s (2.13) are reported besides.
"""

import argparse
import math
import re
import struct
import zlib

from layout_reader import Layout, area, center, fail

SPARE_TYPES = ["INV", "BUF", "NAND2", "NOR2", "AOI21", "OAI21", "XOR2", "AO22", "SDFH"]
REACH = 15.0

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="placed DEF")
parser.add_argument("--density-map", help="write the window densities here as CSV")
parser.add_argument("--density-png", help="draw the window densities here, black 0 to white 1, macros blue")
parser.add_argument("--max-density", type=float, default=0.85,
                    help="highest density allowed in a window that holds spares")
args = parser.parse_args()

layout = Layout(args.def_file)
cells = layout.cells()
spares = {name: comp for name, comp in cells.items() if name.startswith("spare_")}
logic = {name: comp for name, comp in cells.items() if not name.startswith("spare_")}
if not logic:
    fail("no standard cells in the DEF")
failures = []

# Share of the cell area
spare_area = sum(area(comp["box"]) for comp in spares.values())
logic_area = sum(area(comp["box"]) for comp in logic.values())
share = 100 * spare_area / logic_area
if not 1.5 <= share <= 2.5:
    failures.append(f"spares are {share:.2f}% of the cell area, not 2% +- 0.5")

# Reach of every spare type, on a bucket grid of the reach
buckets = {kind: {} for kind in SPARE_TYPES}
for comp in spares.values():
    kind = next((kind for kind in SPARE_TYPES if re.match(kind + r"x", comp["master"])), None)
    if kind:
        x, y = center(comp["box"])
        buckets[kind].setdefault((int(x // REACH), int(y // REACH)), []).append((x, y))
for kind, grid in buckets.items():
    if not grid:
        failures.append(f"no spare {kind}")
worst = {kind: (0.0, None) for kind in SPARE_TYPES}
uncovered = {kind: 0 for kind in SPARE_TYPES}
for name, comp in logic.items():
    x, y = center(comp["box"])
    key_x, key_y = int(x // REACH), int(y // REACH)
    for kind, grid in buckets.items():
        nearest = min((math.hypot(x - sx, y - sy)
                       for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                       for sx, sy in grid.get((key_x + dx, key_y + dy), [])), default=math.inf)
        if nearest > worst[kind][0]:
            worst[kind] = (nearest, name)
        if nearest > REACH:
            uncovered[kind] += 1
for kind in SPARE_TYPES:
    if uncovered[kind]:
        failures.append(f"{uncovered[kind]} cells farther than {REACH} um from a spare {kind}, "
                        f"worst {worst[kind][0]:.1f} um at {worst[kind][1]}")

# Window density
average_cell = logic_area / len(logic)
side = math.sqrt(100 * average_cell)
core_left, core_bottom, core_right, core_top = layout.core
columns = int((core_right - core_left) // side)
rows = int((core_top - core_bottom) // side)
side_x = (core_right - core_left) / columns
side_y = (core_top - core_bottom) / rows
occupied = [[0.0] * columns for _ in range(rows)]
blocked = [[0.0] * columns for _ in range(rows)]
holds_spare = [[False] * columns for _ in range(rows)]


def spread(box, table):
    left, bottom, right, top = box
    for row in range(max(0, int((bottom - core_bottom) // side_y)), min(rows, int((top - core_bottom) // side_y) + 1)):
        for column in range(max(0, int((left - core_left) // side_x)), min(columns, int((right - core_left) // side_x) + 1)):
            window_left = core_left + column * side_x
            window_bottom = core_bottom + row * side_y
            overlap_x = min(right, window_left + side_x) - max(left, window_left)
            overlap_y = min(top, window_bottom + side_y) - max(bottom, window_bottom)
            if overlap_x > 0 and overlap_y > 0:
                table[row][column] += overlap_x * overlap_y


for comp in layout.components.values():
    if comp["block"]:
        spread(comp["box"], blocked)
for name, comp in cells.items():
    spread(comp["box"], occupied)
    if name.startswith("spare_"):
        x, y = center(comp["box"])
        holds_spare[min(rows - 1, int((y - core_bottom) // side_y))][min(columns - 1, int((x - core_left) // side_x))] = True

window_area = side_x * side_y
free_area = sum(window_area - blocked[r][c] for r in range(rows) for c in range(columns))
average = sum(map(sum, occupied)) / free_area
densities = {}
for row in range(rows):
    for column in range(columns):
        free = window_area - blocked[row][column]
        if free > 0.5 * window_area:
            densities[(row, column)] = occupied[row][column] / free
overcrowded = sum((density / average - 1) * window_area for density in densities.values() if density > average)
spread_measure = overcrowded / free_area
peak = max(densities.values())
spare_windows = [densities[key] for key in densities if holds_spare[key[0]][key[1]]]
crowded_spares = sum(1 for density in spare_windows if density > args.max_density)
if crowded_spares:
    failures.append(f"{crowded_spares} windows with spares are over {args.max_density:.2f} dense")

if args.density_map:
    with open(args.density_map, "w") as table:
        table.write("row,column,x_um,y_um,density,scaled_density\n")
        for (row, column), density in sorted(densities.items()):
            table.write(f"{row},{column},{core_left + column * side_x:.2f},{core_bottom + row * side_y:.2f},"
                        f"{density:.4f},{density / average:.4f}\n")

if args.density_png:
    scale = 6
    lines = []
    for row in reversed(range(rows)):
        line = bytearray()
        for column in range(columns):
            density = densities.get((row, column))
            pixel = (40, 60, 160) if density is None else (min(255, int(255 * density)),) * 3
            line += bytes(pixel) * scale
        lines += [b"\0" + bytes(line)] * scale
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(args.density_png, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0))
                      + chunk(b"IDAT", zlib.compress(b"".join(lines))) + chunk(b"IEND", b""))

print(f"spares {len(spares)} cells, {spare_area:.1f} um2, {share:.2f}% of {logic_area:.1f} um2 of cells")
print("farthest spare of each type: " + ", ".join(f"{kind} {worst[kind][0]:.1f}" for kind in SPARE_TYPES) + " um")
print(f"windows {side_x:.2f} x {side_y:.2f} um, average density {average:.3f}, peak {peak:.3f} "
      f"(scaled {peak / average:.2f}), spread measure s {spread_measure:.4f}, "
      f"windows with spares {len(spare_windows)}, densest {max(spare_windows, default=0):.3f}")
densest = sorted((key for key in densities if holds_spare[key[0]][key[1]]), key=lambda key: -densities[key])[:5]
print("densest windows with spares (lower left corner, um): " + ", ".join(
    f"{densities[(row, column)]:.3f} at ({core_left + column * side_x:.1f}, {core_bottom + row * side_y:.1f})"
    for row, column in densest))
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    raise SystemExit(1)
print("PASS check_spares")
