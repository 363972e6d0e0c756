#!/usr/bin/env python3
"""Picture of global-route use against the router's capacity, per gcell edge.

A net uses the edge between two neighbouring gcells on a layer when one of
its guides on that layer spans both in the layer's direction; a guide of a
single gcell (pin access, a via stack) uses no edge. The capacity of an
edge is what the router left free on it, from the gcell grid of the
global-route database (scripts/gcell_grid.tcl), plus the guides' use: its
tracks less those that blockages and the layer adjustments take. A gcell
shows the edge to its east on horizontal layers and to its north on
vertical ones. The left panel sums the horizontal layers (M2, M4, M6), the
right one the vertical layers (M3, M5, M7). The colour goes from light grey
at 0 % through yellow at 60 % to red at 100 %, in 5 % steps, and is magenta
above 100 %. Macros are outlined in blue.
"""
import argparse
import bisect
import math
import os
import struct
import zlib

from layout_reader import Layout, fail

SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
HORIZONTAL = {"M2", "M4", "M6"}

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="placed or routed DEF, for the outline and macros")
parser.add_argument("guides", help="guide file written by the global route")
parser.add_argument("grid", help="tracks and usage of the global route's gcell grid (scripts/gcell_grid.tcl)")
parser.add_argument("png", help="picture to write")
parser.add_argument("--scale", type=float, default=2.0, help="pixels per micron")
args = parser.parse_args()


# Outline and macros
layout = Layout(args.def_file)
dbu = layout.dbu
die_left, die_bottom, die_right, die_top = [round(value * dbu) for value in layout.die]
macros = [comp["box"] for comp in layout.components.values() if comp["block"]]


# Router's gcell grid
def read_grid(path):
    lines = {}
    tracks = {layer: {} for layer in SIGNAL_LAYERS}
    usage = {layer: {} for layer in SIGNAL_LAYERS}
    try:
        grid_file = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with grid_file:
        for line in grid_file:
            fields = line.split()
            if fields and fields[0] in ("columns", "rows"):
                lines[fields[0]] = [int(value) for value in fields[1:]]
            elif len(fields) > 3 and fields[0] in tracks and fields[2] in ("tracks", "usage"):
                table = tracks if fields[2] == "tracks" else usage
                table[fields[0]][int(fields[1])] = [int(value) for value in fields[3:]]
    if set(lines) != {"columns", "rows"}:
        fail(f"{path}: no gcell grid lines")
    for layer in SIGNAL_LAYERS:
        for table in (tracks, usage):
            if sorted(table[layer]) != list(range(len(lines["rows"]))):
                fail(f"{path}: rows missing on {layer}")
    return lines, tracks, usage


grid_lines, grid_tracks, grid_usage = read_grid(args.grid)


# Guides
def read_guides(path):
    """Every net's guide rectangles on the signal layers, by layer."""
    nets = []
    rectangles = None
    try:
        guide_file = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with guide_file:
        for line in guide_file:
            fields = line.split()
            if len(fields) == 5:
                if rectangles is None:
                    fail(f"{path}: rectangle outside a net: {line.strip()}")
                if fields[4] in rectangles:
                    rectangles[fields[4]].append(tuple(int(value) for value in fields[:4]))
            elif fields == ["("]:
                rectangles = {layer: [] for layer in SIGNAL_LAYERS}
            elif fields == [")"]:
                if rectangles is None:
                    fail(f"{path}: unbalanced parentheses")
                nets.append(rectangles)
                rectangles = None
    if rectangles is not None:
        fail(f"{path} ends inside a net")
    return nets


nets = read_guides(args.guides)
if not nets:
    fail(f"{args.guides} holds no nets")
if not any(rectangles for net in nets for rectangles in net.values()):
    fail(f"{args.guides}: no guide on {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}")


x_bounds = grid_lines["columns"] + [die_right]
y_bounds = grid_lines["rows"] + [die_top]
if x_bounds[0] != die_left or y_bounds[0] != die_bottom:
    fail(f"{args.grid}: the gcell grid does not start at the die's corner")
columns = len(x_bounds) - 1
rows = len(y_bounds) - 1


def gcell_span(bounds, low, high):
    first = max(0, bisect.bisect_right(bounds, low) - 1)
    last = min(len(bounds) - 2, bisect.bisect_right(bounds, high - 1) - 1)
    return first, last


# Nets per gcell edge and layer
# A net counts once on an edge however many of its guides cross it.
used = {layer: [0] * (columns * rows) for layer in SIGNAL_LAYERS}
for net in nets:
    for layer, rectangles in net.items():
        if not rectangles:
            continue
        crossed = set()
        for left, bottom, right, top in rectangles:
            first_column, last_column = gcell_span(x_bounds, left, right)
            first_row, last_row = gcell_span(y_bounds, bottom, top)
            if layer in HORIZONTAL:
                last_column -= 1
            else:
                last_row -= 1
            for row in range(first_row, last_row + 1):
                crossed.update(range(row * columns + first_column, row * columns + last_column + 1))
        counts = used[layer]
        for edge in crossed:
            counts[edge] += 1
if not any(any(counts) for counts in used.values()):
    fail(f"{args.guides}: no guide crosses a gcell edge")


# Capacity per gcell edge and layer
capacity = {}
router_over = {}
for layer in SIGNAL_LAYERS:
    tracks = [value for row in range(rows) for value in grid_tracks[layer][row]]
    usage = [value for row in range(rows) for value in grid_usage[layer][row]]
    if len(tracks) != columns * rows:
        fail(f"{args.grid}: {layer} has {len(tracks)} edges for {columns} x {rows} gcells")
    capacity[layer] = [nets_on + track_count - used_tracks for nets_on, track_count, used_tracks in zip(used[layer], tracks, usage)]
    router_over[layer] = sum(used_tracks > track_count for track_count, used_tracks in zip(tracks, usage))


def ratio(nets_in, tracks_in):
    if tracks_in > 0:
        return nets_in / tracks_in
    return math.inf if nets_in else 0.0


def centre(cell):
    column, row = cell % columns, cell // columns
    return ((x_bounds[column] + x_bounds[column + 1]) / 2 / dbu, (y_bounds[row] + y_bounds[row + 1]) / 2 / dbu)


def summary(name, use, nets_in, tracks_in):
    ordered = sorted(use)
    finite = [value for value in ordered if value != math.inf]
    p99 = ordered[min(len(ordered) - 1, int(0.99 * len(ordered)))]
    over_90 = sum(value > 0.9 for value in use)
    over_100 = sum(value > 1.0 for value in use)
    print(f"{name:<9} {100 * sum(finite) / max(1, len(finite)):6.1f} {100 * p99:6.1f} {over_90:8d} {over_100:9d}")
    top = sorted(range(len(use)), key=lambda cell: use[cell], reverse=True)[:5]
    return [f"{name:<9} " + "  ".join(f"{100 * use[cell]:.0f}% {nets_in[cell]}/{tracks_in[cell]:.1f} at ({centre(cell)[0]:.1f}, {centre(cell)[1]:.1f})"
                                      for cell in top)]


# Summary
print(f"{len(nets)} nets, gcell grid {columns} x {rows}, gcell {(x_bounds[1] - x_bounds[0]) / dbu:.3f} x {(y_bounds[1] - y_bounds[0]) / dbu:.3f} um")
print(f"{'layer':<9} {'mean%':>6} {'p99%':>6} {'>90%':>8} {'>100%':>9}")
top_lines = []
map_over = 0
for layer in SIGNAL_LAYERS:
    use = [ratio(n, c) for n, c in zip(used[layer], capacity[layer])]
    map_over += sum(value > 1.0 for value in use)
    top_lines += summary(layer, use, used[layer], capacity[layer])

panels = []
for name, group in (("M2+M4+M6", [layer for layer in SIGNAL_LAYERS if layer in HORIZONTAL]),
                    ("M3+M5+M7", [layer for layer in SIGNAL_LAYERS if layer not in HORIZONTAL])):
    nets_in = [sum(values) for values in zip(*(used[layer] for layer in group))]
    tracks_in = [sum(values) for values in zip(*(capacity[layer] for layer in group))]
    use = [ratio(n, c) for n, c in zip(nets_in, tracks_in)]
    top_lines += summary(name, use, nets_in, tracks_in)
    panels.append((name, use))
print("top gcells: use, nets/tracks at centre (um)")
for line in top_lines:
    print(line)
print(f"edges over capacity: {map_over} by the guides, {sum(router_over.values())} by the router's usage")


# Palette
BACKGROUND, INK, MACRO, OVER, BAND = 0, 1, 2, 3, 4
STEPS = 20


def band_colour(fraction):
    stops = [(0.0, (238, 238, 238)), (0.6, (255, 214, 0)), (1.0, (210, 0, 0))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            mix = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * mix) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


palette = [(255, 255, 255), (0, 0, 0), (30, 60, 200), (230, 0, 230)]
palette += [band_colour((step + 1) / STEPS) for step in range(STEPS)]


def shade(value):
    if value > 1.0:
        return OVER
    return BAND + min(STEPS - 1, int(value * STEPS))


# Font for the legend and panel names, 3 x 5 pixels a glyph
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    "M": ["101", "111", "111", "101", "101"], "+": ["000", "010", "111", "010", "000"],
    "%": ["101", "001", "010", "100", "101"], ">": ["100", "010", "001", "010", "100"],
    " ": ["000", "000", "000", "000", "000"],
}
FONT = 2
GAP = 12
TEXT_ROW = 5 * FONT + 6

panel_width = int((die_right - die_left) / dbu * args.scale)
panel_height = int((die_top - die_bottom) / dbu * args.scale)
width = 2 * panel_width + 3 * GAP
height = 2 * TEXT_ROW + panel_height + GAP
pixels = [bytearray(width) for _ in range(height)]


def text(x, y, string, colour=INK):
    for glyph in string:
        for glyph_row, bits in enumerate(GLYPHS[glyph]):
            for glyph_column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(FONT):
                        pixels[y + glyph_row * FONT + dy][x + glyph_column * FONT:x + (glyph_column + 1) * FONT] = bytes([colour]) * FONT
        x += 4 * FONT


def block(x0, y0, x1, y1, colour):
    for y in range(y0, y1):
        pixels[y][x0:x1] = bytes([colour]) * (x1 - x0)


# Legend row
bar_left = GAP + 3 * 4 * FONT
text(bar_left - 4 * FONT, 3, "0")
for step in range(STEPS):
    block(bar_left + 10 * step, 2, bar_left + 10 * (step + 1), 2 + 5 * FONT + 2, BAND + step)
for percent in (50, 90):
    block(bar_left + 2 * percent, 2 + 5 * FONT + 2, bar_left + 2 * percent + 1, 2 + 5 * FONT + 4, INK)
text(bar_left + 100 - 3 * FONT, TEXT_ROW + 2, "50")
text(bar_left + 180 - 3 * FONT, TEXT_ROW + 2, "90")
text(bar_left + 200 + FONT * 2, 3, "100%")
over_left = bar_left + 200 + 5 * 4 * FONT
block(over_left, 2, over_left + 20, 2 + 5 * FONT + 2, OVER)
text(over_left + 24, 3, ">100%")

# Panels
column_of = [bisect.bisect_right(x_bounds, die_left + (x + 0.5) / args.scale * dbu) - 1 for x in range(panel_width)]
row_of = [bisect.bisect_right(y_bounds, die_bottom + (panel_height - 1 - y + 0.5) / args.scale * dbu) - 1 for y in range(panel_height)]
top = 2 * TEXT_ROW
for number, (name, use) in enumerate(panels):
    left = GAP + number * (panel_width + GAP)
    text(left + panel_width - len(name) * 4 * FONT, TEXT_ROW + 2, name)
    colours = [shade(value) for value in use]
    for y in range(panel_height):
        base = row_of[y] * columns
        pixels[top + y][left:left + panel_width] = bytes(colours[base + column] for column in column_of)
    for box in macros:
        x0 = left + int((box[0] - die_left / dbu) * args.scale)
        x1 = left + min(panel_width - 1, int((box[2] - die_left / dbu) * args.scale))
        y0 = top + panel_height - 1 - min(panel_height - 1, int((box[3] - die_bottom / dbu) * args.scale))
        y1 = top + panel_height - 1 - int((box[1] - die_bottom / dbu) * args.scale)
        block(x0, y0, x1 + 1, y0 + 1, MACRO)
        block(x0, y1, x1 + 1, y1 + 1, MACRO)
        block(x0, y0, x0 + 1, y1 + 1, MACRO)
        block(x1, y0, x1 + 1, y1 + 1, MACRO)
    block(left - 1, top - 1, left + panel_width + 1, top, INK)
    block(left - 1, top + panel_height, left + panel_width + 1, top + panel_height + 1, INK)
    block(left - 1, top, left, top + panel_height, INK)
    block(left + panel_width, top, left + panel_width + 1, top + panel_height, INK)


# Indexed PNG
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


raw = b"".join(b"\0" + bytes(row) for row in pixels)
os.makedirs(os.path.dirname(os.path.abspath(args.png)), exist_ok=True)
with open(args.png, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
                  + chunk(b"PLTE", bytes(value for colour in palette for value in colour))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"{args.png}: {width} x {height} px, grey 0 %, yellow 60 %, red 100 %, magenta above")
