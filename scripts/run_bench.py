#!/usr/bin/env python3
"""Builds the testbench of a design file in Verilator and runs each of its runs."""
import argparse
import json
import pathlib
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--extra", action="append", default=[], metavar="PLUSARGS",
                    help="a run of the same bench beyond the design file's, such as an RTL-only long form")
args = parser.parse_args()

design = json.loads(pathlib.Path(args.design).read_text())
bench = design["bench"]
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
period = design["clocks"][0]["period_ns"]

build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", bench["top"], "--Mdir", str(out / "obj"), "-j", str(args.threads),
         "-o", "bench"]
# The bench compiles to one source file of about 19 MB, which the C++
# optimizer took 13 min over on the derivative's sources; unoptimized it
# builds in 80 s, and the longest run, the counter test's long form, takes
# 89 s.
build += ["-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
if bench.get("timescale"):
    build += ["--timescale", bench["timescale"]]
# Include files are also looked for beside the bench's own files, as the
# sign-off command's runner does; a design file may name no include folder.
folders = design.get("inc", []) + bench.get("inc", [])
folders += sorted({str(pathlib.Path(path).parent) for path in bench["files"]} - set(folders))
for folder in folders:
    build.append(f"-I{folder}")
build += [f"+define+{name}" for name in design.get("defines", [])]
build += design["files"] + bench["files"]
with open(out / "build.log", "w") as log:
    if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode:
        sys.exit(f"bench does not build; see {out / 'build.log'}")

failed = []
runs = bench["plusargs"] + args.extra
for index, plusargs in enumerate(runs):
    name = plusargs.replace("+", "").replace(" ", ",")
    command = [str(out / "obj" / "bench")] + plusargs.split() + [f"+period_ns={period}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    (out / f"run_{index}.log").write_text(result.stdout + result.stderr)
    # The simulator's own closing report lines start with "- ".
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    passed = (result.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS"
              and "BENCH FAIL" not in result.stdout)
    print(f"{'pass' if passed else 'FAIL'}  {name}")
    if not passed:
        failed.append(name)

print(f"{len(runs) - len(failed)} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
