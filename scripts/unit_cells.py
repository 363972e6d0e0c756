#!/usr/bin/env python3
"""Standard cells of the synthesized netlist per top-level unit, against the planned estimates."""

import argparse
import collections
import re

from count_eco_gates import OUTPUT_PINS, NetlistError, cannot_run, read_netlist

# Planned estimates, by the rows of the specification's size table
PLAN = [
    ("port registers and input queue", ["u_input_queue"], 4000),
    ("region lookup and map", ["u_lookup", "u_map_store"], 2500),
    ("tile store, arbiter and four blend lanes", ["u_tile_store"], 9000 + 8000),
    ("upscaler", ["u_upscaler"], None),
    ("compressor and packer", ["u_compressor", "u_packer"], 9000),
    ("AXI4 writer and output staging", ["u_axi_writer"], 3000),
    ("AXI4-Lite registers and frame control", ["u_axil_regs", "u_frame_ctrl"], 1500),
    ("clock and reset", ["u_clock_reset"], 200),
]
UPSCALER_PER_LANE = 3500
MACRO = re.compile(r"^fakeram")
SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DHL|DLL)")
TIE = re.compile(r"^TIE(HI|LO)")


def unit_of(name, level=1):
    """The first levels of the instance path that a cell's name carries."""
    if not name.startswith("u_"):
        return None
    path = name.split(".")[:-1] or [name]
    return ".".join(path[:level])


def attribute(instances, level=1):
    """Unit of every cell. Named cells carry their unit in the name; an
    unnamed one takes the unit of the nearest named cells that it feeds, by
    majority, or failing that of the nearest that feed it."""
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, connections) in instances.items():
        for pin, nets in connections.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    driver[net] = name
                else:
                    loads[net].append(name)
    units = {name: unit_of(name, level) for name in instances if unit_of(name)}

    def spread(frontier, neighbours):
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for name in frontier:
                for other in neighbours(name):
                    if other not in units:
                        votes[other][units[name]] += 1
            for other, counter in votes.items():
                units[other] = min(counter.items(), key=lambda item: (-item[1], item[0]))[0]
            frontier = sorted(votes)

    def fan_in(name):
        connections = instances[name][1]
        return [driver[net] for pin, nets in connections.items() if pin not in OUTPUT_PINS
                for net in nets if net in driver]

    def fan_out(name):
        connections = instances[name][1]
        return [load for pin, nets in connections.items() if pin in OUTPUT_PINS for net in nets for load in loads[net]]

    spread(sorted(units), fan_in)
    spread(sorted(units), fan_out)
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("--top", default="tench_rop")
    parser.add_argument("--lanes", type=int, default=2, help="UPSCALE_LANES of the netlist")
    parser.add_argument("--level", type=int, default=1, help="instance levels of the per-instance list")
    args = parser.parse_args()

    try:
        instances, _ = read_netlist(args.netlist, args.top)
    except (NetlistError, ValueError, IndexError) as error:
        cannot_run(str(error))
    cells = {name: entry for name, entry in instances.items() if not MACRO.match(entry[0])}

    # Per instance
    paths = attribute(cells, args.level)
    named = collections.Counter(unit_of(name, args.level) for name in cells if unit_of(name))
    counts = collections.Counter(paths.get(name, "(none)") for name in cells)
    registers = collections.Counter(paths.get(name, "(none)") for name, (cell, _) in cells.items() if SEQUENTIAL.match(cell))
    width = max(len(path) for path in counts)
    print(f"{args.netlist}: {len(cells)} standard cells, {len(instances) - len(cells)} macros")
    print(f"{'instance':<{width}} {'cells':>7} {'registers':>10} {'named':>7}")
    for path, count in sorted(counts.items()):
        print(f"{path:<{width}} {count:>7} {registers[path]:>10} {named[path]:>7}")
    print()

    units = attribute(cells) if args.level != 1 else paths
    total = collections.Counter(units.get(name, "(none)") for name in cells)

    # Against the plan
    rows = []
    listed = set()
    for label, members, estimate in PLAN:
        if estimate is None:
            estimate = UPSCALER_PER_LANE * args.lanes
        count = sum(total[unit] for unit in members)
        listed.update(members)
        rows.append((label, ", ".join(f"``{unit}``" for unit in members), estimate, count))
    others = sum(count for unit, count in total.items() if unit not in listed and unit != "(none)")
    if others:
        rows.append(("other instances", "", 0, others))

    # Cells that feed only output ports and are fed by none: ties of constant outputs
    loose = [name for name in cells if name not in units]
    ties = sum(1 for name in loose if TIE.match(cells[name][0]))
    if ties:
        rows.append(("ties of constant outputs", "", 0, ties))
    if len(loose) > ties:
        rows.append(("no unit", "", 0, len(loose) - ties))
    rows.append(("total", "", sum(row[2] for row in rows), sum(row[3] for row in rows)))
    rows = [[f"{value:,}" if isinstance(value, int) else value for value in row] for row in rows]
    header = ["unit", "instances", "planned", "synthesized"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join([row[0].ljust(widths[0]), row[1].ljust(widths[1]), row[2].rjust(widths[2]),
                         row[3].rjust(widths[3])]).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
