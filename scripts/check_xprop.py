#!/usr/bin/env python3
"""Four-state simulation of the routed netlist: no control output unknown after reset."""

import argparse
import os
import re
import time

from gate_sim import MACRO_MODELS, REPOSITORY, fail, simulate, write_cell_library

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/layout/final.v")
parser.add_argument("--out", default="build/checks/xprop")
parser.add_argument("--simulator", required=True, help="four-state simulator command, without files or top")
parser.add_argument("--period-ps", type=int, default=943, help="clk period")
parser.add_argument("--cycles", type=int, default=400, help="cycles checked after the resets")
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)
if not os.path.isfile(args.netlist):
    fail(f"no netlist {args.netlist}")

library = os.path.join(os.path.abspath(args.out), "asap7_cells.v")
write_cell_library(library)
files = [os.path.join(REPOSITORY, "tests", "xprop", "tench_xprop_tb.sv"),
         os.path.join(REPOSITORY, "tests", "common", "tench_netlist_dut.sv"), os.path.abspath(args.netlist), library]
files += MACRO_MODELS
plusargs = [f"+cycles={args.cycles}", f"+period_ps={args.period_ps}"]
started = time.time()
code, output = simulate(args.simulator, files, "tench_xprop_tb", plusargs, args.out, args.timeout)
seconds = time.time() - started

for line in re.findall(r"^(?:first unknown|output) .*$", output, re.M):
    print(line)
print(f"simulation of {args.netlist}, {args.cycles} cycles after reset at {args.period_ps} ps, in {seconds:.0f} s, "
      f"log {args.out}/tench_xprop_tb.log")
if code != 0 or "XPROP PASS" not in output:
    for line in output.splitlines():
        if "rror" in line or "FAIL" in line:
            print(line)
    fail("a control output is unknown after reset, or the simulation did not finish")
print("PASS check_xprop")
