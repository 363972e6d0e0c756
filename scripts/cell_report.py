#!/usr/bin/env python3
"""Cell counts of a flat ASAP7 netlist: threshold flavours, flops, buffers, area."""
import argparse
import collections
import os
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--slvt-limit", type=float, default=32.0)
args = parser.parse_args()

# cell sizes from the kit's LEF
lef_dir = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
area = {}
for lef in lef_dir.glob("*.lef"):
    master = None
    for line in lef.read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            area[master] = float(words[1]) * float(words[3])

instance = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(", re.M)
masters = collections.Counter()
for match in instance.finditer(pathlib.Path(args.netlist).read_text()):
    if match.group(1) not in ("module", "input", "output", "wire", "assign"):
        masters[match.group(1)] += 1

physical = ("TAPCELL", "FILLER", "DECAP")
macros = {m: n for m, n in masters.items() if m.startswith("fakeram")}
cells = {m: n for m, n in masters.items() if m not in macros and not m.startswith(physical)}
flavour = collections.Counter()
for master, count in cells.items():
    flavour[master.rsplit("_", 1)[-1]] += count

total = sum(cells.values())
buffers = sum(n for m, n in cells.items() if m.startswith(("BUF", "HB")))
ties = sum(n for m, n in cells.items() if m.startswith("TIE"))
flops = sum(n for m, n in cells.items() if m.startswith(("DFF", "SDF")))
gates = sum(n for m, n in cells.items() if m.startswith("ICG"))
cell_area = sum(area.get(m, 0.0) * n for m, n in cells.items())
macro_area = sum(area.get(m, 0.0) * n for m, n in macros.items())
slvt = flavour.get("SL", 0)
share = 100.0 * slvt / total if total else 0.0

print(f"standard_cells {total}")
print(f"logic_cells {total - buffers - ties}")
print(f"buffers {buffers}")
print(f"ties {ties}")
print(f"flops {flops}")
print(f"clock_gates {gates}")
print(f"macros {sum(macros.values())}")
print(f"cell_area_um2 {cell_area:.1f}")
print(f"macro_area_um2 {macro_area:.1f}")
for tag, name in (("R", "rvt"), ("L", "lvt"), ("SL", "slvt")):
    print(f"{name}_cells {flavour.get(tag, 0)}")
print(f"slvt_pct {share:.1f}")
if share > args.slvt_limit:
    print(f"SLVT share {share:.1f}% is over {args.slvt_limit}%")
