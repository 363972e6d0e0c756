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
parser.add_argument("--grade", default=os.environ.get("GRADE", "standard"), choices=("standard", "fast", "square"))
parser.add_argument("--pin-map", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "layout", "pin_map.tcl"),
                    help="the released grade's pins, whose order along each edge the derivative keeps")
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
if args.grade != "square":
    for name, box in (("die", layout.die), ("core", layout.core)):
        ratio = (box[2] - box[0]) / (box[3] - box[1])
        if not abs(ratio - 1.6) <= 0.016:
            failures.append(f"{name} ratio {ratio:.4f}, not 1.6 +- 1%")

# Square outline
# The derivative's core is frozen at 200.88 um square. The slot is a square
# of 43,118 um2, so each side of the die must also stay under the slot's
# 207.6 um: a die of 206.6 x 208.6 um is within 1% of square and under the
# area, yet overhangs the slot.
if args.grade == "square":
    tolerance = 1.5 / layout.dbu
    core_width = layout.core[2] - layout.core[0]
    core_height = layout.core[3] - layout.core[1]
    die_width = layout.die[2] - layout.die[0]
    die_height = layout.die[3] - layout.die[1]
    if abs(core_width - 200.88) > tolerance or abs(core_height - 200.88) > tolerance:
        failures.append(f"core {core_width:.3f} x {core_height:.3f} um, not the frozen 200.880 um square")
    if abs(core_height - 2.16 * round(core_height / 2.16)) > tolerance:
        failures.append(f"core height {core_height:.3f} um, not a multiple of 2.16 um")
    for name, width, height in (("die", die_width, die_height), ("core", core_width, core_height)):
        ratio = width / height
        if not 0.99 <= ratio <= 1.01:
            failures.append(f"{name} ratio {ratio:.4f}, not square within 1%")
    if die_width * die_height > 43118.0:
        failures.append(f"die area {die_width * die_height:.1f} um2, over the slot's 43118 um2")
    for name, side in (("width", die_width), ("height", die_height)):
        if side > 207.6:
            failures.append(f"die {name} {side:.3f} um, over the slot's side of 207.6 um")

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

# Pin order along each edge
# The derivative keeps the released order of the pins along every edge,
# counted from the south on the west and east edges and from the west on
# the north and south edges. The released map lies on the row slot's die.
if args.grade == "square":
    try:
        released_map = open(args.pin_map).read()
    except OSError as error:
        fail(f"cannot read {args.pin_map}: {error}")
    released_pins = re.findall(r"\{(\S+) (M\d+) (-?[\d.]+) (-?[\d.]+) [\d.]+ [\d.]+\}", released_map)
    if "set released_pins {" not in released_map or not released_pins:
        fail(f"{args.pin_map} holds no released pin map")
    released_width, released_height = 262.656, 164.160
    released_order = {"west": [], "east": [], "south": [], "north": []}
    for name, layer, x, y in released_pins:
        x, y = float(x), float(y)
        edge = ("west" if x < 0.1 else "east" if x > released_width - 0.1
                else "south" if y < 0.1 else "north" if y > released_height - 0.1 else None)
        if edge is None:
            fail(f"released pin {name} at ({x:.3f}, {y:.3f}) lies on no edge of the row slot's die")
        released_order[edge].append((y if edge in ("west", "east") else x, name))
    placed_order = {"west": [], "east": [], "south": [], "north": []}
    for name, pin in layout.pins.items():
        if name.split("[")[0] in ("VDD", "VSS"):
            continue
        x, y = pin["x"], pin["y"]
        edge = ("west" if abs(x - die_left) < 0.5 else "east" if abs(x - die_right) < 0.5
                else "south" if abs(y - die_bottom) < 0.5 else "north" if abs(y - die_top) < 0.5 else None)
        if edge is not None:
            placed_order[edge].append((y if edge in ("west", "east") else x, name))
    for edge, start in (("west", "south"), ("east", "south"), ("south", "west"), ("north", "west")):
        wanted = [name for position, name in sorted(released_order[edge])]
        placed = sorted(placed_order[edge])
        shared = [(a, b) for (position_a, a), (position_b, b) in zip(placed, placed[1:]) if position_a == position_b]
        for a, b in shared:
            failures.append(f"pins {a} and {b} share one place on the {edge} edge")
        placed = [name for position, name in placed]
        if placed == wanted:
            continue
        index = next((index for index, (a, b) in enumerate(zip(placed, wanted)) if a != b), None)
        if index is None:
            failures.append(f"{edge} edge holds {len(placed)} pins, the released order {len(wanted)}")
        else:
            failures.append(f"{edge} pin {index + 1} from the {start} is {placed[index]}, the released order has {wanted[index]}")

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
