#!/usr/bin/env python3
"""Scan shift simulation through every chain of the routed netlist."""

import argparse
import os
import re
import time

from gate_sim import MACRO_MODELS, REPOSITORY, drivers, fail, read_netlist, simulate, write_cell_library

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/layout/final.v")
parser.add_argument("--placed-report", default="build/layout/5_placed.rpt", help="chain lengths of the stitching")
parser.add_argument("--out", default="build/checks/scan")
parser.add_argument("--simulator", required=True, help="four-state simulator command, without files or top")
parser.add_argument("--period-ns", type=float, default=10.0, help="shift clock period")
parser.add_argument("--timeout", type=int, default=1200)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

# Chains traced from the netlist
# Each chain is followed back from its scan_out port to its scan_in port.
# Buffers pass the bit on, and every inverter and every flop (QN) inverts it.
top, instances = read_netlist(args.netlist)
driver = drivers(instances)
lengths = []
parities = []
for chain in range(8):
    net = f"scan_out[{chain}]"
    start = f"scan_in[{chain}]"
    flops = 0
    inversions = 0
    while net != start:
        if re.fullmatch(r"scan_in\[\d\]", net):
            fail(f"chain {chain} starts at {net}, not {start}")
        if net not in driver:
            fail(f"chain {chain} breaks at net {net} after {flops} flops")
        name, pin = driver[net]
        cell, connections = instances[name]
        if cell.startswith("SDFH") and pin == "QN":
            flops += 1
            inversions += 1
            net = connections.get("SI", "")
        elif re.match(r"(BUF|HB)", cell):
            net = connections.get("A", "")
        elif re.match(r"(INV|CKINV)", cell):
            inversions += 1
            net = connections.get("A", "")
        else:
            fail(f"chain {chain} passes through {name} ({cell})")
        net = net.lstrip("\\")
        if flops > len(instances):
            fail(f"chain {chain} loops")
    lengths.append(flops)
    parities.append(inversions % 2)

scan_flops = sum(1 for cell, _ in instances.values() if cell.startswith("SDFH"))
print(f"netlist {args.netlist}: {scan_flops} scan flops")
print(f"traced chain lengths {' '.join(map(str, lengths))}")
print(f"traced chain inversion {' '.join(map(str, parities))}")
if sum(lengths) != scan_flops:
    fail(f"chains hold {sum(lengths)} of {scan_flops} scan flops")

try:
    report = open(args.placed_report).read()
except OSError as error:
    fail(f"cannot read {args.placed_report}: {error}")
stitched = re.search(r"^scan_chain_lengths ([\d ]+)$", report, re.M)
if not stitched:
    fail(f"{args.placed_report} gives no chain lengths")
stitched = [int(value) for value in stitched.group(1).split()]
if stitched != lengths:
    fail(f"traced lengths differ from the stitching's {' '.join(map(str, stitched))}")

# Shift simulation
# Every chain gets its own pseudo-random sequence for twice the longest
# chain and a little more, so each bit that comes out is checked after
# exactly its chain's length, and every flop is refilled at least once.
library = os.path.join(os.path.abspath(args.out), "asap7_cells.v")
write_cell_library(library)
cycles = 2 * max(lengths) + 64
plusargs = [f"+cycles={cycles}", f"+period_ps={round(1000 * args.period_ns)}"]
plusargs += [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
plusargs += [f"+invert{chain}={parity}" for chain, parity in enumerate(parities)]
files = [os.path.join(REPOSITORY, "tests", "scan", "tench_scan_tb.sv"),
         os.path.join(REPOSITORY, "tests", "common", "tench_netlist_dut.sv"), os.path.abspath(args.netlist), library]
files += MACRO_MODELS
started = time.time()
code, output = simulate(args.simulator, files, "tench_scan_tb", plusargs, args.out, args.timeout)
seconds = time.time() - started

results = re.findall(r"^chain (\d) .*$", output, re.M)
for line in re.findall(r"^chain \d .*$", output, re.M):
    print(line)
print(f"simulation {cycles} cycles at {args.period_ns:g} ns in {seconds:.0f} s, log {args.out}/tench_scan_tb.log")
if code != 0 or "SCAN PASS" not in output or len(results) != 8:
    for line in output.splitlines():
        if "rror" in line or "FAIL" in line:
            print(line)
    fail("scan shift")
print("PASS check_scan")
