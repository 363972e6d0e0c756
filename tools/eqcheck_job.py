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
parser.add_argument("--eco-report", help="report of a metal-only ECO: role, spare instance, cell")
parser.add_argument("--eco-registers", help="roles of the ECO's spare flops and the RTL registers they hold")
args = parser.parse_args()
if bool(args.eco_report) != bool(args.eco_registers):
    raise SystemExit("eqcheck_job: --eco-report and --eco-registers go together")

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

# A spare flop that an ECO wires in keeps its spare's name, which the search
# cannot pair with the RTL register that it holds. The checker's copy gives
# it the name that synthesis gave that register (from the stages' ladder).
# Names only guide the search; the claim is proved with registers free.
if args.eco_report:
    spares = {}
    for line in pathlib.Path(args.eco_report).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4:
            spares.setdefault(fields[1], []).append(fields[2])
    synthesized = {}
    for line in (pathlib.Path(args.stages) / "ladder.txt").read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 3 and fields[1] == "kept":
            synthesized[fields[0]] = fields[2]
    for line in pathlib.Path(args.eco_registers).read_text().splitlines():
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 2:
            raise SystemExit(f"eqcheck_job: unread line in {args.eco_registers}: {line}")
        role, register = fields
        if len(spares.get(role, [])) != 1:
            raise SystemExit(f"eqcheck_job: the ECO report names {len(spares.get(role, []))} cells for {role}")
        if register not in synthesized:
            raise SystemExit(f"eqcheck_job: synthesis kept no register {register}")
        spare = spares[role][0]
        text, count = re.subn(rf"^(\s*\S+\s+){re.escape(spare)}(\s*\()",
                              lambda m: f"{m.group(1)}\\{synthesized[register]} {m.group(2)}", text, flags=re.M)
        if count != 1:
            raise SystemExit(f"eqcheck_job: {count} instances named {spare} in the netlist")
        print(f"eqcheck_job: {spare} holds {register}, named {synthesized[register]} for the search")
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
