#!/usr/bin/env python3
"""B0 design-in on the routed design: spares, kept buffers, grant slack and the STATUS[6] read path."""

import argparse
import re

from gate_sim import OUTPUT_PINS, drivers, fail, read_netlist

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/layout/final.v")
parser.add_argument("--layout-report", default="build/checks/b0/b0_layout.rpt",
                    help="spare and grant slack figures from scripts/check_b0.tcl")
parser.add_argument("--grant-slack-ps", type=float, default=150.0, help="slack that the B0 grant gates need")
parser.add_argument("--spare-gates", type=int, default=20, help="spare gates that change (a) may need")
args = parser.parse_args()

top, instances = read_netlist(args.netlist)
driver = drivers(instances)
loads = {}
for name, (cell, connections) in instances.items():
    for pin, net in connections.items():
        if pin not in OUTPUT_PINS and net:
            loads.setdefault(net.lstrip("\\"), []).append((name, pin))
failures = []


def reaches(net, target, depth=12):
    """Whether a pin matching target lies in the fan-out of net."""
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            for name, pin in loads.get(current, []):
                if re.fullmatch(target, f"{name}/{pin}"):
                    return True
                cell, connections = instances[name]
                following += [connections[out].lstrip("\\") for out in connections if out in OUTPUT_PINS]
        frontier = following
    return False


# (a) spares by the queue counter and the arbiter, from the layout report
try:
    report = open(args.layout_report).read()
except OSError as error:
    fail(f"cannot read {args.layout_report}: {error}")
for group in ("queue_counter", "bank_arbiter"):
    found = re.search(rf"^spares {group} registers (\d+) gates (\d+) flops (\d+) clusters (\d+) reach_um ([\d.]+)$", report, re.M)
    if not found:
        fail(f"{args.layout_report} gives no spares for the {group}")
    registers, gates, flops, clusters = (int(value) for value in found.groups()[:4])
    print(f"(a) {group}: {registers} registers, each with at least {gates} spare gates, {flops} spare flops "
          f"and {clusters} whole clusters within {found.group(5)} um")
    if registers == 0:
        failures.append(f"(a) no {group} registers in the layout")
    elif gates < args.spare_gates or clusters < 1:
        failures.append(f"(a) {group}: {gates} spare gates and {clusters} whole clusters in reach, "
                        f"{args.spare_gates} gates and one cluster needed")

# (b) kept buffers present and driving logic
kept = {"u_tile_store.u_accept.u_buffer": (r"u_tile_store\.g_bank_port\[\d\]\.u_bank\.u_macro/ce_in", "a tile bank's ce_in"),
        "u_axil_regs.u_seam_flag.u_buffer": (r"u_axil_regs\.s_axil_rdata\[6\]\S*/D", "the s_axil_rdata[6] register")}
for name, (target, goal) in kept.items():
    if name not in instances:
        print(f"(b) {name}: missing")
        failures.append(f"(b) kept buffer {name} is not in the netlist")
        continue
    cell, connections = instances[name]
    output = connections.get("Y", "").lstrip("\\")
    count = len(loads.get(output, []))
    reached = reaches(output, target)
    print(f"(b) {name}: {cell}, {count} loads, reaches {goal}: {'yes' if reached else 'no'}")
    if not cell.startswith("BUF") or count == 0 or not reached:
        failures.append(f"(b) kept buffer {name} drives no logic toward {goal}")

# (c) grant path slack at SS, from the layout report
slack = re.search(r"^grant_slack_ps (-?[\d.]+) from (\S+) to (\S+)$", report, re.M)
parasitics = re.search(r"^parasitics (\w+)$", report, re.M)
if not slack:
    failures.append("(c) no grant path slack in the layout report")
else:
    value = float(slack.group(1))
    print(f"(c) grant path slack {value:.1f} ps ({parasitics.group(1) if parasitics else 'unknown'} parasitics), "
          f"{args.grant_slack_ps:.0f} ps needed: {slack.group(2)} to {slack.group(3)}")
    if value < args.grant_slack_ps:
        failures.append(f"(c) grant path slack {value:.1f} ps, below {args.grant_slack_ps:.0f} ps")
    if not parasitics or parasitics.group(1) != "extracted":
        failures.append("(c) the grant path was not timed on extracted wires: the design is not routed")

# (d) STATUS[6] read path: the output register drives s_axil_rdata[6]
net = "s_axil_rdata[6]"
register = None
while net in driver:
    name, pin = driver[net]
    cell = instances[name][0]
    if re.match(r"(SDF|DFF)", cell):
        register = name
        break
    if not re.match(r"(BUF|INV|HB)", cell):
        break
    net = instances[name][1].get("A", "").lstrip("\\")
print(f"(d) s_axil_rdata[6] register: {register or 'none'}")
if not register or not register.startswith("u_axil_regs.s_axil_rdata[6]"):
    failures.append("(d) s_axil_rdata[6] is not driven by its output register")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    raise SystemExit(1)
print("PASS check_b0")
