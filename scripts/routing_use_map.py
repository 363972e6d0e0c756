#!/usr/bin/env python3
"""Picture of global-route use against capacity, per gcell, from the route guides.

A net counts once in a gcell for each signal layer whose guides cover it.
The capacity of a gcell on a layer is the number of that layer's tracks that
cross it in the preferred direction, less the layer adjustment that the
global route sets. The left panel sums the horizontal layers (M2, M4, M6),
the right one the vertical layers (M3, M5, M7). The colour goes from light
grey at 0 % through yellow at 60 % to red at 100 %, in 5 % steps, and is
magenta above 100 %. Macros are outlined in blue.
"""
import argparse
import bisect
import math
import os
import re
import struct
import zlib

from layout_reader import Layout, fail

SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
HORIZONTAL = {"M2", "M4", "M6"}
ROUTE_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "layout", "global_route.tcl")

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="placed or routed DEF, for the outline, macros, tracks and gcell grid")
parser.add_argument("guides", help="guide file written by the global route")
parser.add_argument("png", help="picture to write")
parser.add_argument("--scale", type=float, default=2.0, help="pixels per micron")
parser.add_argument("--route-script", default=ROUTE_SCRIPT, help="global route script with the layer adjustments")
args = parser.parse_args()


# Layer adjustments
try:
    route_text = open(args.route_script).read()
except OSError as error:
    fail(f"cannot read {args.route_script}: {error}")
adjustment = {}
for first, last, value in re.findall(r"^\s*set_global_routing_layer_adjustment\s+M(\d)(?:-M(\d))?\s+([\d.]+)", route_text, re.M):
    for level in range(int(first), int(last or first) + 1):
        adjustment[f"M{level}"] = float(value)
missing = [layer for layer in SIGNAL_LAYERS if layer not in adjustment]
if missing:
    fail(f"{args.route_script}: no layer adjustment found for {', '.join(missing)}")


# Outline, macros, tracks and gcell grid
layout = Layout(args.def_file)
dbu = layout.dbu
die_left, die_bottom, die_right, die_top = [round(value * dbu) for value in layout.die]
macros = [comp["box"] for comp in layout.components.values() if comp["block"]]

header = []
with open(args.def_file) as def_file:
    for line in def_file:
        if line.startswith("COMPONENTS"):
            break
        header.append(line)
header = "".join(header)
tracks = {layer: {"X": set(), "Y": set()} for layer in SIGNAL_LAYERS}
for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", header, re.M):
    if layer in tracks:
        tracks[layer][axis].update(range(int(start), int(start) + int(count) * int(step), int(step)))
grid_lines = {"X": set(), "Y": set()}
for axis, start, count, step in re.findall(r"^GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+)", header, re.M):
    grid_lines[axis].update(int(start) + k * int(step) for k in range(int(count)))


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


def gcell_bounds(axis, low, high):
    """Lower edges of the gcells along one axis, and the far edge of the last."""
    lines = sorted(line for line in grid_lines[axis] if low <= line < high)
    if not lines:
        # No grid in the DEF: the guides are whole gcells, so the narrowest
        # one gives the step. The remainder at the far edge joins the last gcell.
        index = 0 if axis == "X" else 1
        step = min(rect[index + 2] - rect[index] for net in nets for layer in net.values() for rect in layer)
        if step <= 0:
            fail(f"{args.guides}: a guide of zero size")
        lines = list(range(low, high - step + 1, step)) or [low]
    if lines[0] != low:
        lines.insert(0, low)
    return lines + [high]


x_bounds = gcell_bounds("X", die_left, die_right)
y_bounds = gcell_bounds("Y", die_bottom, die_top)
columns = len(x_bounds) - 1
rows = len(y_bounds) - 1


def gcell_span(bounds, low, high):
    first = max(0, bisect.bisect_right(bounds, low) - 1)
    last = min(len(bounds) - 2, bisect.bisect_right(bounds, high - 1) - 1)
    return first, last


# Net count per gcell and layer
used = {layer: [0] * (columns * rows) for layer in SIGNAL_LAYERS}
for net in nets:
    for layer, rectangles in net.items():
        if not rectangles:
            continue
        covered = set()
        for left, bottom, right, top in rectangles:
            first_column, last_column = gcell_span(x_bounds, left, right)
            first_row, last_row = gcell_span(y_bounds, bottom, top)
            for row in range(first_row, last_row + 1):
                covered.update(range(row * columns + first_column, row * columns + last_column + 1))
        counts = used[layer]
        for cell in covered:
            counts[cell] += 1
if not any(any(counts) for counts in used.values()):
    fail(f"{args.guides}: no guide could be counted on the gcell grid")


# Capacity per gcell and layer
# Horizontal wires run along the Y tracks, so a horizontal layer's
# capacity depends on the gcell row only and a vertical one's on the column.
capacity = {}
for layer in SIGNAL_LAYERS:
    axis, bounds = ("Y", y_bounds) if layer in HORIZONTAL else ("X", x_bounds)
    lines = sorted(tracks[layer][axis])
    if not lines:
        fail(f"{args.def_file}: no {axis} tracks on {layer}")
    per_band = [(bisect.bisect_left(lines, bounds[k + 1]) - bisect.bisect_left(lines, bounds[k])) * (1 - adjustment[layer])
                for k in range(len(bounds) - 1)]
    if layer in HORIZONTAL:
        capacity[layer] = [per_band[cell // columns] for cell in range(columns * rows)]
    else:
        capacity[layer] = per_band * rows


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
print("adjustments " + ", ".join(f"{layer} {adjustment[layer]:.2f}" for layer in SIGNAL_LAYERS))
print(f"{'layer':<9} {'mean%':>6} {'p99%':>6} {'>90%':>8} {'>100%':>9}")
top_lines = []
for layer in SIGNAL_LAYERS:
    use = [ratio(n, c) for n, c in zip(used[layer], capacity[layer])]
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
