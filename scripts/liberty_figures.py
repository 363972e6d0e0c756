#!/usr/bin/env python3
"""Clock-to-output and clock-tree figures of the block's timing models.

For each corner's model it gives, per group of outputs, the latest late
clock-to-output (the arc without sdf_cond) and, at FF, the earliest early
one (the arc with sdf_cond), read at the smallest clock slew of the table and
interpolated at the port's load (10 fF on m_axi_*, 3 fF elsewhere); and the
latest and earliest clock tree paths of the clock pin at the smallest slew.
Fails when a model, a group's arcs or the clock tree paths are missing."""
import argparse
import bisect
import re
import sys

GROUPS = [("frag_*", r"frag_"), ("m_axi_aw*", r"m_axi_aw"), ("m_axi_bready", r"m_axi_bready$"),
          ("m_axi_w*", r"m_axi_w"), ("s_axil_*", r"s_axil_")]

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="hand-off folder of one revision")
parser.add_argument("--top", default="tench_rop")
parser.add_argument("--clock", default="clk")
args = parser.parse_args()


def blocks(text, keyword):
    """Yields (name, body) of every 'keyword (name) { ... }' group."""
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\"\)]*)\"?\s*\)\s*{{", text):
        depth, index = 1, match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield match.group(1), text[match.end():index - 1]


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def table_value(body, name, load):
    match = re.search(rf"\b{name}\s*\([^)]*\)\s*{{(.*?)}}", body, re.S)
    if not match:
        return None
    table = match.group(1)
    index_2 = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", table)
    values = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
    if index_2 is None:
        return rows[0][0]
    loads = numbers(index_2.group(1))
    first = rows[0]
    position = min(max(bisect.bisect_left(loads, load), 1), len(loads) - 1)
    low, high = loads[position - 1], loads[position]
    return first[position - 1] + (first[position] - first[position - 1]) * (load - low) / (high - low)


results = {}
for process in ("ss", "tt", "ff"):
    path = f"{args.folder}/{args.top}_{process}.lib"
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"liberty_figures: FAIL {error}")
    late = {label: None for label, _ in GROUPS}
    early = {label: None for label, _ in GROUPS}
    tree = {}
    for pin, body in blocks(text, "pin"):
        for _, timing in blocks(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", timing)
            related = re.search(r"related_pin\s*:\s*\"?([\w\[\]]+)", timing)
            if kind and kind.group(1) in ("max_clock_tree_path", "min_clock_tree_path") and pin == args.clock:
                values = [table_value(timing, name, 0.0) for name in ("cell_rise", "cell_fall")]
                pick = max if kind.group(1) == "max_clock_tree_path" else min
                tree[kind.group(1)] = pick(value for value in values if value is not None)
                continue
            if not kind or not related or related.group(1) != args.clock:
                continue
            if kind.group(1) != "rising_edge":
                continue
            label = next((label for label, pattern in GROUPS if re.match(pattern, pin)), None)
            if label is None:
                continue
            load = 10.0 if pin.startswith("m_axi_") else 3.0
            values = [v for v in (table_value(timing, "cell_rise", load), table_value(timing, "cell_fall", load)) if v is not None]
            if not values:
                continue
            if "sdf_cond" in timing:
                early[label] = min(values) if early[label] is None else min(early[label], min(values))
            else:
                late[label] = max(values) if late[label] is None else max(late[label], max(values))
    missing = [label for label in late if late[label] is None or early[label] is None]
    if missing or len(tree) != 2:
        sys.exit(f"liberty_figures: FAIL {path}: no arcs for {missing} or clock tree paths {sorted(tree)}")
    results[process] = (late, early, tree)

print(f"{'outputs':16s} {'SS':>9s} {'TT':>9s} {'FF':>9s} {'earliest FF':>12s}")
for label, _ in GROUPS:
    print(f"{label:16s} " + " ".join(f"{results[p][0][label]:9.1f}" for p in ("ss", "tt", "ff")) +
          f" {results['ff'][1][label]:12.1f}")
for kind in ("max_clock_tree_path", "min_clock_tree_path"):
    print(f"{kind:20s} " + " ".join(f"{results[p][2][kind]:9.1f}" for p in ("ss", "tt", "ff")))
