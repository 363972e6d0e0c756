#!/usr/bin/env python3
"""Spare supply for stepping C0, from the survey of a B0 database (eco/c0_survey.tcl).

For each saturating counter, counts the free spare cells within 15 and 25 um
(cell centres, straight line) of the counter's registers (the nearest of the
16) and of its enable register, by the function that each can give:

  NAND2  a NAND2, or an AOI21 with B on the cluster's tie-low
  NOR2   a NOR2, or an OAI21 with B on a tie-high (an inverter on the tie-low)
  AND2   an AO22 with one pair on the tie-low
  INV    an INVx2

and lists which count bits have a net of each polarity. Fails when the survey
lacks a counter, a bit or the spares.
"""
import argparse
import math
import sys
from collections import defaultdict

COUNTERS = ("drop", "error", "bresp")
RADII = (15.0, 25.0)
FUNCTIONS = (("NAND2", ("NAND2", "AOI21")), ("NOR2", ("NOR2", "OAI21")),
             ("AND2", ("AO22",)), ("INV", ("INV",)))


def read_survey(path):
    survey = defaultdict(list)
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind not in ("register", "bit_net", "enable", "enable_net", "enable_load", "spare"):
                sys.exit(f"c0_supply: {path}:{number}: unknown line '{kind}'")
            survey[kind].append(fields[1:])
    return survey


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("survey", nargs="+", help="GRADE=FILE, a survey of each grade's B0 database")
    args = parser.parse_args()

    failed = False
    for item in args.survey:
        grade, _, path = item.partition("=")
        survey = read_survey(path)
        spares = [(name, kind, float(x), float(y)) for name, kind, x, y, free in survey["spare"] if free == "1"]
        if not survey["spare"] or not spares:
            sys.exit(f"c0_supply: {path} lists no free spare")
        print(f"grade {grade}: {len(spares)} free spares of {len(survey['spare'])}")
        print(f"  {'counter':8s} {'from':9s} {'um':>3s}  {'NAND2':>5s} {'NOR2':>9s} {'AND2':>4s} {'INV':>3s} {'clusters':>8s}")
        for counter in COUNTERS:
            registers = [(float(x), float(y)) for name, bit, inst, x, y in survey["register"] if name == counter]
            enables = [(float(x), float(y)) for name, inst, x, y in survey["enable"] if name == counter]
            if len(registers) != 16 or len(enables) != 1:
                print(f"  {counter}: {len(registers)} registers and {len(enables)} enable registers in the survey")
                failed = True
                continue
            for label, points in (("registers", registers), ("enable", enables)):
                for radius in RADII:
                    near = [(name, kind) for name, kind, x, y in spares
                            if min(math.hypot(x - px, y - py) for px, py in points) <= radius]
                    kinds = defaultdict(int)
                    for name, kind in near:
                        kinds[kind] += 1
                    clusters = len({name.split("_")[1] for name, kind in near})
                    counts = [sum(kinds[k] for k in members) for _, members in FUNCTIONS]
                    nor = f"{counts[1]} ({kinds['NOR2']}+{kinds['OAI21']})"
                    print(f"  {counter:8s} {label:9s} {radius:3.0f}  {counts[0]:5d} {nor:>9s} {counts[2]:4d} {counts[3]:3d} {clusters:8d}")
        print("  count bits by polarity (- the complement, + the value):")
        for counter in COUNTERS:
            polarities = defaultdict(set)
            for name, bit, net, polarity, x, y in survey["bit_net"]:
                if name == counter:
                    polarities[int(bit)].add(int(polarity))
            if sorted(polarities) != list(range(16)):
                print(f"  {counter}: bits missing from the survey")
                failed = True
                continue
            positive = [bit for bit in range(16) if 1 in polarities[bit]]
            print(f"  {counter:8s} - all 16; + {len(positive)}: {' '.join(map(str, positive)) or 'none'}")
        print("  enable loads in the counter's next-state cone (net polarity, cell, pin):")
        for counter in COUNTERS:
            polarity = {net: value for name, net, value, x, y in survey["enable_net"] if name == counter}
            loads = [f"{polarity[net]:>2s} {master.split('_')[0]}.{pin}" + ("" if cone == "1" else " (outside)")
                     for name, net, inst, pin, master, x, y, cone in survey["enable_load"] if name == counter]
            print(f"  {counter:8s} " + ", ".join(loads))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
