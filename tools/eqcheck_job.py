#!/usr/bin/env python3
"""Equivalence job for eqcheck: the placed netlist against the RTL reference."""
import argparse
import pathlib
import re
import shutil

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--stages", required=True)
parser.add_argument("--libs", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--budget", type=int, default=1200)
args = parser.parse_args()

folder = pathlib.Path(args.folder).resolve()
inputs = folder / "in"
inputs.mkdir(parents=True, exist_ok=True)

# Scan outputs leave the candidate: the chains are not in the RTL.
text = pathlib.Path(args.netlist).read_text()
header = re.search(r"module\s+tench_rop\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ", ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[7:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    raise SystemExit("eqcheck_job: no scan_out declaration in the netlist")
(inputs / "net.v").write_text(text)

stages = inputs / "stages"
if stages.exists():
    shutil.rmtree(stages)
shutil.copytree(args.stages, stages)

libs = ", ".join(f"'{lib}'" for lib in args.libs.split())

# The reference holds x where the RTL reads past the end of an array that
# is not 2^n deep, so an x of the golden may take any value. Both resets are
# held for 10 clk cycles, longer than either one's minimum (4 clk, and 4
# clk_lite, which is 8 clk), so the search starts from the reset state.
job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'tench_rop'
verilog_design2_top: 'tench_rop'
liberty_files: [{libs}]
mode: replace
golden_x: dont_care
reset: {{rst_n: 0, s_axil_aresetn: 0}}
reset_cycles: 10
coarse_cells: true
clock: ['clk']
control_rule: off
constants: {{scan_en: 0}}
hints: ['in/stages']
threads: {args.threads}
budget_wall_s: {args.budget}
report_json: 'report.json'
"""
(folder / "job.yaml").write_text(job)
