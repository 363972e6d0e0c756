#!/usr/bin/env python3
"""Share of super-low threshold cells among the placed standard cells."""

import argparse
from collections import Counter

from layout_reader import Layout, fail

LIMIT_PCT = 32.0

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="placed or routed DEF")
args = parser.parse_args()

layout = Layout(args.def_file)
flavors = Counter(comp["master"].rsplit("_", 1)[-1] for comp in layout.cells().values())
total = sum(flavors.values())
if total == 0:
    fail("no standard cells in the DEF")
unknown = set(flavors) - {"R", "L", "SL"}
if unknown:
    fail(f"cells of unknown threshold: {sorted(unknown)}")
share = 100 * flavors["SL"] / total
print(f"cells {total}: RVT {flavors['R']}, LVT {flavors['L']}, SLVT {flavors['SL']} ({share:.1f}%)")
if share > LIMIT_PCT:
    fail(f"SLVT {share:.1f}% of cells, over {LIMIT_PCT}%")
print("PASS check_vt")
