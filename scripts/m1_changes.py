#!/usr/bin/env python3
"""Nets that hold M1 shapes or V1 cuts found in only one of two DEFs.

A metal-only stepping keeps the M1 mask, but each rewired connection gets or
loses a V1 cut whose M1 enclosure lies inside a cell pin. The frozen check of
sign-off lists such nets by name; this prints them, one a line, from the
start DEF (A0) and the stepping's final DEF, so that the list can be written
from the layouts rather than from the ECO's own account. Fails when a DEF has
no NETS section or a routing statement cannot be read.
"""
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def m1_shapes(path):
    """For each net, the set of its routed pieces on M1 and its vias from M1."""
    nets = {}
    name = None
    statement = []
    in_nets = False
    with open(path) as source:
        for line in source:
            text = line.strip()
            if not in_nets:
                if re.match(r"^NETS\s+\d+\s*;", text):
                    in_nets = True
                continue
            if text.startswith("END NETS"):
                break
            statement.append(text)
            if not text.endswith(";"):
                continue
            joined = " ".join(statement)
            statement = []
            match = re.match(r"^-\s+(\S+)", joined)
            if not match:
                sys.exit(f"m1_changes: {path}: cannot read net statement '{joined[:80]}'")
            name = match.group(1)
            shapes = set()
            for piece in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW\b", joined)[1:]:
                words = piece.split()
                if not words:
                    continue
                layer = words[0]
                points = []
                for x, y in POINT.findall(piece):
                    if points:
                        x = points[-1][0] if x == "*" else x
                        y = points[-1][1] if y == "*" else y
                    points.append((x, y))
                points = tuple(points)
                tail = re.sub(POINT, " ", piece).split()[1:]
                vias = [word for word in tail if word.upper().startswith("VIA") or word.startswith("via")]
                if layer == "M1":
                    shapes.add(("M1",) + points + tuple(vias))
                for via in vias:
                    if re.match(r"(?i)^via1[^0-9]|^VIA12", via):
                        shapes.add((via, points[-1] if points else ()))
            nets[name] = shapes
    if not in_nets:
        sys.exit(f"m1_changes: {path} has no NETS section")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("final")
    args = parser.parse_args()
    # A shape that stays where it was counts as unchanged even when another
    # net holds it now, such as a spare's input cut that moves from the
    # tie-low net to a signal.
    owners = []
    for path in (args.start, args.final):
        shapes = {}
        for name, pieces in m1_shapes(path).items():
            for piece in pieces:
                shapes.setdefault(piece, set()).add(name)
        owners.append(shapes)
    changed = set()
    for piece in set(owners[0]) ^ set(owners[1]):
        changed |= owners[0].get(piece, set()) | owners[1].get(piece, set())
    for name in sorted(changed):
        print(name)
    print(f"m1_changes: {len(changed)} nets hold M1 shapes or V1 cuts that differ", file=sys.stderr)


if __name__ == "__main__":
    main()
