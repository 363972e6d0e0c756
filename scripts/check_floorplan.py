#!/usr/bin/env python3
"""Floorplan and scan targets of the placed design."""

import argparse
import math
import os
import re

from layout_reader import Layout, area, center, fail

parser = argparse.ArgumentParser()
build = os.environ.get("BUILD_DIR", "build/layout")
parser.add_argument("def_file", nargs="?", default=os.environ.get("PLACED_DEF", os.path.join(build, "5_placed.def")),
                    help="placed DEF")
parser.add_argument("floorplan_report", nargs="?", default=os.path.join(build, "1_floorplan.rpt"),
                    help="the floorplan stage's report")
args = parser.parse_args()

layout = Layout(args.def_file)
try:
    report = dict(line.split(" ", 1) for line in open(args.floorplan_report).read().splitlines() if " " in line)
except OSError as error:
    fail(f"cannot read {args.floorplan_report}: {error}")
failures = []

# Utilization at the floorplan and outline
utilization = float(report.get("utilization_pct", "nan"))
if not abs(utilization - 52.0) <= 1.0:
    failures.append(f"utilization at the floorplan {utilization:.2f}%, not 52% +- 1")
for name, box in (("die", layout.die), ("core", layout.core)):
    ratio = (box[2] - box[0]) / (box[3] - box[1])
    if not abs(ratio - 1.6) <= 0.016:
        failures.append(f"{name} ratio {ratio:.4f}, not 1.6 +- 1%")

# Pin sides by prefix
die_left, die_bottom, die_right, die_top = layout.die
corner_ports = {"clk", "lite_phase", "rst_n", "s_axil_aresetn"}
sides = [("frag_", "west"), ("m_axi_", "east"), ("s_axil_", "north"), ("scan_", "south")]
for name, pin in layout.pins.items():
    base = name.split("[")[0]
    if base in ("VDD", "VSS"):
        continue
    x, y = pin["x"], pin["y"]
    side = {die_left: "west", die_right: "east", die_bottom: "south", die_top: "north"}
    edge = ("west" if abs(x - die_left) < 0.5 else "east" if abs(x - die_right) < 0.5
            else "south" if abs(y - die_bottom) < 0.5 else "north" if abs(y - die_top) < 0.5 else None)
    if base in corner_ports:
        if math.hypot(x - die_left, y - die_bottom) > 15.0:
            failures.append(f"{name} is {math.hypot(x - die_left, y - die_bottom):.1f} um from the southwest corner")
        continue
    wanted = next((wanted for prefix, wanted in sides if base.startswith(prefix)), None)
    if wanted is None:
        failures.append(f"pin {name} has no side")
    elif edge != wanted:
        failures.append(f"pin {name} on the {edge} edge, not {wanted}")
    if pin["layer"] and not re.fullmatch(r"M[2-7]", pin["layer"]):
        failures.append(f"pin {name} on {pin['layer']}, outside M2 to M7")

# Macros: orientation, flush with a core edge, clear of the clock entry
clock = layout.pins.get("clk")
if clock is None:
    failures.append("no clk pin")
macros = {name: comp for name, comp in layout.components.items() if comp["block"]}
if len(macros) != 12:
    failures.append(f"{len(macros)} macros, not 12")
core_left, core_bottom, core_right, core_top = layout.core
for name, comp in macros.items():
    left, bottom, right, top = comp["box"]
    if comp["orient"] not in ("R0", "MY", "MX", "R180"):
        failures.append(f"macro {name} in {comp['orient']}")
    # The placer may lift a macro by less than an M4 track (48 nm) to put
    # its pins on the tracks.
    if min(abs(left - core_left), abs(right - core_right), abs(bottom - core_bottom), abs(top - core_top)) > 0.048:
        failures.append(f"macro {name} is flush with no core edge")
    for corner_x, corner_y, what in ((die_left, die_bottom, "southwest corner"),) + (
            ((clock["x"], clock["y"], "clk pin"),) if clock else ()):
        dx = max(left - corner_x, 0, corner_x - right)
        dy = max(bottom - corner_y, 0, corner_y - top)
        if math.hypot(dx, dy) < 30.0:
            failures.append(f"macro {name} {math.hypot(dx, dy):.1f} um from the {what}")
    if any(value % 1 for value in comp["raw"]):
        failures.append(f"macro {name} off the manufacturing grid")

# Pins clear of the macros
# A pin belongs on a stretch of its edge that no macro covers: a macro
# covers the stretch of an edge that it spans when it stands within a row
# (0.27 um) of the core's side there, since its wiring then has no room
# but the margin outside the core. The placer may lift a macro by less
# than a track, so the test is not for the core edge itself.
edge_reach = 0.27
for name, pin in layout.pins.items():
    if name.split("[")[0] in ("VDD", "VSS"):
        continue
    x, y = pin["x"], pin["y"]
    for macro_name, comp in macros.items():
        left, bottom, right, top = comp["box"]
        covers = ((abs(y - die_bottom) < 0.5 and bottom - core_bottom < edge_reach and left <= x <= right)
                  or (abs(y - die_top) < 0.5 and core_top - top < edge_reach and left <= x <= right)
                  or (abs(x - die_left) < 0.5 and left - core_left < edge_reach and bottom <= y <= top)
                  or (abs(x - die_right) < 0.5 and core_right - right < edge_reach and bottom <= y <= top))
        if covers:
            failures.append(f"pin {name} at ({x:.3f}, {y:.3f}) lies under macro {macro_name}")

# Routing layers
if report.get("routing_layers_signal") != "M2 M7":
    failures.append(f"routing layers {report.get('routing_layers_signal')}, not M2 to M7")
outside = sorted(layer for layer in layout.routed_layers if not re.fullmatch(r"M[2-7]", layer) and not layer.startswith("V"))
if outside:
    failures.append(f"signal wires on {', '.join(outside)}")

# Scan chains
# Each chain is traced back from its scan_out port through buffers and
# inverters, since every net has one driver. A synchronizer's first stage
# is known by its name or by a D input fed from a reset pin.
pin_net = {}
driver_of = {}
port_nets = {}
for net, connections in layout.nets.items():
    for inst, pin in connections:
        if inst == "PIN":
            port_nets[pin] = net
            continue
        pin_net[(inst, pin)] = net
        if pin in ("QN", "Q", "Y"):
            driver_of[net] = (inst, pin)


def first_stage(inst):
    if re.search(r"reset_sync.*first_stage", inst):
        return True
    net = pin_net.get((inst, "D"))
    for _ in range(4):
        connections = layout.nets.get(net, [])
        if any(other == "PIN" and pin in ("rst_n", "s_axil_aresetn") for other, pin in connections):
            return True
        source = driver_of.get(net)
        if source is None or not re.match(r"(BUF|INV|HB)", layout.components[source[0]]["master"]):
            return False
        net = pin_net.get((source[0], "A"))
    return False


lengths = []
for chain in range(8):
    start = port_nets.get(f"scan_in[{chain}]")
    net = port_nets.get(f"scan_out[{chain}]")
    if start is None or net is None:
        failures.append(f"chain {chain} has no scan_in or scan_out net")
        continue
    count = 0
    last = None
    while net != start:
        source = driver_of.get(net)
        if source is None:
            failures.append(f"chain {chain} breaks at net {net} after {count} flops")
            break
        inst, pin = source
        master = layout.components[inst]["master"]
        if master.startswith("SDF"):
            count += 1
            last = last or inst
            net = pin_net.get((inst, "SI"))
        elif re.match(r"(BUF|INV|HB)", master):
            net = pin_net.get((inst, "A"))
        else:
            failures.append(f"chain {chain} passes through {inst} ({master})")
            break
        if count > len(layout.components):
            failures.append(f"chain {chain} loops")
            break
    lengths.append(count)
    if last and first_stage(last):
        failures.append(f"chain {chain} ends on the synchronizer stage {last}")
if len(lengths) == 8 and min(lengths) > 0 and max(lengths) > 1.1 * min(lengths):
    failures.append(f"chains unbalanced: {lengths}")
if len(lengths) == 8 and min(lengths) == 0:
    failures.append(f"empty chain: {lengths}")
flops = sum(1 for comp in layout.components.values() if comp["master"].startswith(("SDF", "DFF")))
if sum(lengths) != flops:
    failures.append(f"chains hold {sum(lengths)} of {flops} flops")

print(f"utilization at floorplan {utilization:.2f}%, die {die_right - die_left:.3f} x {die_top - die_bottom:.3f} um, "
      f"core {core_right - core_left:.3f} x {core_top - core_bottom:.3f} um")
print(f"chain lengths {lengths}")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    raise SystemExit(1)
print("PASS check_floorplan")
