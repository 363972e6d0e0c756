#!/usr/bin/env python3
"""Runs of the block's bench on a final netlist, apart from sign-off's.

Sign-off simulates the design file's runs on the netlists. This runs long
forms of the same bench that are too long for the design file, and repeats
some of the design file's runs in four states. The bench's files come
from the design file of a stepping's sources (the folder it is run in); its
models of kit cells are left out, since the netlist takes the kit's own.

With --expect fail every run must fail, as on a netlist without the change
that the runs test.
"""

import argparse
import json
import os
import re
import sys
import time

from gate_sim import fail, simulate, write_cell_library

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design file of the stepping's sources, in the current folder")
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--simulator", required=True, help="four-state simulator command, without files or top")
parser.add_argument("--run", action="append", required=True, metavar="PLUSARGS", help="one run's plusargs")
parser.add_argument("--expect", choices=("pass", "fail"), default="pass")
parser.add_argument("--timeout", type=int, default=1800, help="seconds a run")
args = parser.parse_args()

if not os.path.isfile(args.netlist):
    fail(f"no netlist {args.netlist}")
try:
    design = json.load(open(args.design))
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
except (OSError, ValueError, KeyError, IndexError) as error:
    fail(f"cannot read the bench of {args.design}: {error!r}")
out = os.path.abspath(args.out)
os.makedirs(out, exist_ok=True)

# The kit's models, and the bench's files without those that only model
# kit cells (the RTL instantiates a few cells by name).
library = os.path.join(out, "asap7_cells.v")
write_cell_library(library)
kit_cells = set(re.findall(r"^module (\w+)", open(library).read(), re.M))
files, dropped = [], []
for path in bench["files"]:
    modules = re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M)
    if modules and all(name in kit_cells for name in modules):
        dropped.append(path)
    else:
        files.append(os.path.abspath(path))
if not dropped:
    print("note: the bench names no model of a kit cell")
files += [os.path.abspath(args.netlist), library]
folders = sorted({os.path.dirname(path) for path in files[:-2]})
options = [f"-I{folder}" for folder in folders]
if bench.get("timescale"):
    options = ["--timescale", bench["timescale"]] + options
simulator = args.simulator + " " + " ".join(options)

failed = []
for index, plusargs in enumerate(args.run):
    folder = os.path.join(out, f"run_{index}")
    os.makedirs(folder, exist_ok=True)
    started = time.time()
    code, output = simulate(simulator, files, bench["top"], plusargs.split() + [f"+period_ns={period}"],
                            folder, args.timeout)
    seconds = time.time() - started
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    passed = code == 0 and "BENCH FAIL" not in output and bool(lines) and lines[-1].strip() == "BENCH PASS"
    summaries = [line for line in lines if line.startswith("SUMMARY")] or ["no SUMMARY line"]
    print(f"{'pass' if passed else 'FAIL'}  {plusargs}  ({seconds:.0f} s)")
    for line in summaries:
        print(f"      {line}")
    if not passed:
        errors = [line for line in lines if line.startswith("ERROR") or "BENCH FAIL" in line]
        for line in errors[:3] + (errors[-1:] if len(errors) > 3 else []):
            print(f"      {line}")
        failed.append(plusargs)

print(f"netlist {args.netlist}: {len(args.run) - len(failed)} passed, {len(failed)} failed")
if args.expect == "pass":
    if failed:
        fail("a run of the bench fails on the netlist")
    print("PASS netlist_bench")
else:
    if len(failed) != len(args.run):
        fail("a run passes on a netlist where every run must fail")
    print("PASS netlist_bench (every run failed, as expected)")
sys.exit(0)
