#!/usr/bin/env python3
"""Copies an abstract with one pin's shapes moved along its edge by one M4
track pitch (0.048 um), as the bad input on which the pin map check must fail."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("out")
parser.add_argument("--pin", required=True)
parser.add_argument("--step", type=float, default=0.048, help="move in um, along y")
args = parser.parse_args()

text = open(args.lef).read()
match = re.search(rf"^\s*PIN\s+{re.escape(args.pin)}\s*$.*?^\s*END\s+{re.escape(args.pin)}\s*$", text, re.M | re.S)
if not match:
    sys.exit(f"move_lef_pin: no pin {args.pin} in {args.lef}")


def move(rect):
    x1, y1, x2, y2 = (float(value) for value in rect.group(2).split())
    return f"{rect.group(1)}{x1:.4f} {y1 + args.step:.4f} {x2:.4f} {y2 + args.step:.4f}"


block, count = re.subn(r"(RECT\s+)([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)", move, match.group(0))
if count == 0:
    sys.exit(f"move_lef_pin: pin {args.pin} has no RECT")
open(args.out, "w").write(text[:match.start()] + block + text[match.end():])
print(f"move_lef_pin: {args.pin} moved by {args.step} um in {count} shapes")
