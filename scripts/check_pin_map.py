#!/usr/bin/env python3
"""Compares the pins of two abstracts (LEF) of the block: size, and each pin's
direction, layer, side and shapes. Both speed grades must give the parent one
footprint, so any difference fails. The reference may also be a pin map
written by write_pin_map.py, which gives the signal pins alone."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="LEF of the released grade, or a pin map (.tcl)")
parser.add_argument("candidate", help="LEF of the other grade")
parser.add_argument("--macro", default="tench_rop")
args = parser.parse_args()


def read_abstract(path):
    text = open(path).read()
    match = re.search(rf"^MACRO {re.escape(args.macro)}\s*$(.*?)^END {re.escape(args.macro)}\s*$", text, re.M | re.S)
    if not match:
        sys.exit(f"check_pin_map: FAIL {path} holds no MACRO {args.macro}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        sys.exit(f"check_pin_map: FAIL {path} gives no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    supplies = set()
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        if re.search(r"USE\s+(POWER|GROUND)", pin_body):
            supplies.add(name)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    sys.exit(f"check_pin_map: FAIL {path} pin {name} has a RECT before any LAYER")
                shapes.append((layer,) + tuple(round(float(value), 4) for value in words[1:5]))
        if not shapes:
            sys.exit(f"check_pin_map: FAIL {path} pin {name} has no shape")
        pins[name] = (direction.group(1) if direction else None, sorted(shapes))
    if not pins:
        sys.exit(f"check_pin_map: FAIL {path} holds no PIN")
    return (width, height), pins, supplies


def read_pin_map(path):
    text = open(path).read()
    if not re.search(r"^set \w+_pins \{", text, re.M):
        sys.exit(f"check_pin_map: FAIL {path} holds no pin map")
    die = re.search(r"^set \w+_die \{([\d.]+) ([\d.]+)\}", text, re.M)
    pins = {}
    for name, layer, x, y, width, height in re.findall(
            r"^\s*\{(\S+) (\S+) (-?[\d.]+) (-?[\d.]+) ([\d.]+) ([\d.]+)\}\s*$", text, re.M):
        x, y, width, height = float(x), float(y), float(width), float(height)
        shape = (layer,) + tuple(round(value, 4) for value in (x - width / 2, y - height / 2, x + width / 2, y + height / 2))
        pins[name] = (None, [shape])
    if not pins:
        sys.exit(f"check_pin_map: FAIL {path} holds no pin")
    return ((float(die.group(1)), float(die.group(2))) if die else None), pins


def side(shapes, size):
    width, height = size
    layer, x1, y1, x2, y2 = shapes[0]
    distances = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    return min(distances, key=distances.get)


# Abstracts or pin map
# A pin map holds no supply pins and no directions, and the released map
# gives no die size either; those are then left out of the comparison.
candidate_size, candidate, supplies = read_abstract(args.candidate)
if args.reference.endswith(".tcl"):
    reference_size, reference = read_pin_map(args.reference)
    candidate = {name: pin for name, pin in candidate.items() if name not in supplies}
else:
    reference_size, reference, _ = read_abstract(args.reference)
faults = []
if reference_size is not None and reference_size != candidate_size:
    faults.append(f"size {reference_size[0]} x {reference_size[1]} against {candidate_size[0]} x {candidate_size[1]}")
reference_outline = reference_size or candidate_size
for name in sorted(set(reference) - set(candidate)):
    faults.append(f"pin {name} missing from {args.candidate}")
for name in sorted(set(candidate) - set(reference)):
    faults.append(f"pin {name} not in {args.reference}")
for name in sorted(set(reference) & set(candidate)):
    (direction_a, shapes_a), (direction_b, shapes_b) = reference[name], candidate[name]
    if direction_a is not None and direction_a != direction_b:
        faults.append(f"pin {name} direction {direction_a} against {direction_b}")
    if shapes_a != shapes_b:
        faults.append(f"pin {name} {side(shapes_a, reference_outline)} {shapes_a[0]} against "
                      f"{side(shapes_b, candidate_size)} {shapes_b[0]}")
for fault in faults[:20]:
    print(f"  {fault}")
if faults:
    print(f"check_pin_map: FAIL {len(faults)} differences over {len(reference)} pins")
    sys.exit(1)
sides = {}
for name, (direction, shapes) in reference.items():
    sides[side(shapes, reference_outline)] = sides.get(side(shapes, reference_outline), 0) + 1
size = (f"size {reference_size[0]} x {reference_size[1]} um" if reference_size
        else f"size {candidate_size[0]} x {candidate_size[1]} um not in the pin map")
print(f"check_pin_map: PASS {len(reference)} pins equal in side, position and layer, {size}; "
      + ", ".join(f"{key} {value}" for key, value in sorted(sides.items())))
