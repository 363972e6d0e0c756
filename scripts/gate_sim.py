"""Netlist reading and simulation set-up shared by the gate-level checks."""

import os
import re
import shlex
import subprocess
import sys

KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO_MODELS = [os.path.join(REPOSITORY, "tb", "macros", name) for name in
                ("tench_sram_model.sv", "fakeram_256x128.sv", "fakeram_256x64.sv", "fakeram7_128x64.sv", "fakeram7_64x256.sv")]
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def write_cell_library(path):
    """The kit's cell models for every threshold in the netlist.

    The kit ships models for the regular threshold only. The low and
    super-low cells share their function, so each module is copied under
    their names. Every file repeats the same primitives, which are kept once.
    """
    text = []
    for name in KIT_FILES:
        try:
            text.append(open(os.path.join(KIT_MODELS, name)).read())
        except OSError as error:
            fail(f"cannot read the kit's cell models: {error}")
    text = "\n".join(text)
    seen = set()

    def first_only(match):
        if match.group(1) in seen:
            return ""
        seen.add(match.group(1))
        return match.group(0)

    text = re.sub(r"^primitive (\w+).*?^endprimitive", first_only, text, flags=re.S | re.M)
    with open(path, "w") as library:
        for flavor in ("R", "L", "SL"):
            library.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text) if flavor != "R" else text)
            library.write("\n")


def read_netlist(path):
    """Instances of a flat netlist as {name: (cell, {pin: net})}."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    body = re.search(r"^module (\w+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M)
    if not body:
        fail(f"{path} holds no module")
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body.group(2), re.S | re.M):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins)}
        instances[name.lstrip("\\")] = (cell, connections)
    if not instances:
        fail(f"{path} holds no instances")
    return body.group(1), instances


def drivers(instances):
    """The driving instance and pin of every net."""
    driver = {}
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                driver[net.lstrip("\\")] = (name, pin)
    return driver


def simulate(command, files, top, plusargs, folder, timeout):
    """Runs the simulator on a file list; returns its exit code and output."""
    file_list = os.path.join(folder, f"{top}.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(files) + "\n")
    words = shlex.split(command) + ["-f", file_list, "--top", top] + plusargs
    with open(os.path.join(folder, f"{top}.cmd"), "w") as record:
        record.write(shlex.join(words) + "\n")
    try:
        result = subprocess.run(words, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation of {top} ran past {timeout} s")
    except OSError as error:
        fail(f"simulator does not start: {error}")
    output = result.stdout + result.stderr
    with open(os.path.join(folder, f"{top}.log"), "w") as log:
        log.write(output)
    return result.returncode, output
