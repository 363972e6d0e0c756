#!/usr/bin/env python3
"""Copies a placed DEF and its floorplan report with one floorplan fault, as
the bad input on which the floorplan check must fail."""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("floorplan_report")
parser.add_argument("out", help="folder for the faulty 5_placed.def and 1_floorplan.rpt")
fault = parser.add_mutually_exclusive_group(required=True)
fault.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                   help="die size in um, grown from the lower left corner")
fault.add_argument("--swap", nargs=2, metavar="PIN", help="two pins of one edge that trade places")
args = parser.parse_args()

text = open(args.def_file).read()
report = open(args.floorplan_report).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
start = text.find("\nPINS ")
end = text.find("\nEND PINS", start)
if not units or not die or start < 0 or end < 0:
    sys.exit(f"floorplan_fault: {args.def_file} has no UNITS, DIEAREA or PINS")
dbu = int(units.group(1))
left, bottom, right, top = (int(value) for value in die.groups())
pins = text[start:end]
placed = re.compile(r"(\n    - (\S+) \+ NET [^;]*?\+ PLACED \( )(-?\d+) (-?\d+)( \))")

# Larger die
# The east and north pins move out with their edges, so that only the
# outline differs.
if args.die:
    new_right = left + round(args.die[0] * dbu)
    new_top = bottom + round(args.die[1] * dbu)

    def follow_edges(match):
        x, y = int(match.group(3)), int(match.group(4))
        if abs(x - right) < dbu / 2:
            x += new_right - right
        if abs(y - top) < dbu / 2:
            y += new_top - top
        return f"{match.group(1)}{x} {y}{match.group(5)}"

    pins = placed.sub(follow_edges, pins)
    text = (text[:die.start()] + f"DIEAREA ( {left} {bottom} ) ( {new_right} {new_top} ) ;"
            + text[die.end():start] + pins + text[end:])
    report = re.sub(r"^die_um .*$", f"die_um {(new_right - left) / dbu:.3f} {(new_top - bottom) / dbu:.3f}",
                    report, flags=re.M)
    described = f"die {(new_right - left) / dbu:.3f} x {(new_top - bottom) / dbu:.3f} um"

# Two pins swapped
else:
    places = {match.group(2): (int(match.group(3)), int(match.group(4))) for match in placed.finditer(pins)}
    first, second = args.swap
    for name in (first, second):
        if name not in places:
            sys.exit(f"floorplan_fault: no placed pin {name} in {args.def_file}")
    (x1, y1), (x2, y2) = places[first], places[second]
    if x1 != x2 and y1 != y2:
        sys.exit(f"floorplan_fault: {first} and {second} are not on one edge")

    def trade(match):
        name = match.group(2)
        if name not in (first, second):
            return match.group(0)
        x, y = places[second if name == first else first]
        return f"{match.group(1)}{x} {y}{match.group(5)}"

    pins = placed.sub(trade, pins)
    text = text[:start] + pins + text[end:]
    described = f"{first} and {second} swapped"

os.makedirs(args.out, exist_ok=True)
open(os.path.join(args.out, "5_placed.def"), "w").write(text)
open(os.path.join(args.out, "1_floorplan.rpt"), "w").write(report)
print(f"floorplan_fault: {described} in {args.out}")
