#!/usr/bin/env python3
"""XOR of two layouts of the block on every layer through M1, and on request on the metal above."""

import argparse
import os
import re
import sys
import traceback

# Layers of the kit's layer map (KLayout/asap7.lyp) as (layer, datatype, name)
THROUGH_M1 = [
    (1, 0, "well drawing"),
    (1, 251, "well pin"),
    (2, 0, "fin drawing"),
    (3, 251, "P_SUB pin"),
    (7, 0, "Gate drawing"),
    (7, 251, "Gate pin"),
    (7, 2, "Gate label"),
    (7, 3, "Gate net"),
    (8, 0, "Dummy drawing"),
    (10, 0, "GCut drawing"),
    (11, 0, "Active drawing"),
    (12, 0, "Nselect drawing"),
    (13, 0, "Pselect drawing"),
    (16, 0, "LIG drawing"),
    (16, 251, "LIG pin"),
    (16, 2, "LIG label"),
    (16, 3, "LIG net"),
    (16, 4, "LIG blockage"),
    (17, 0, "LISD drawing"),
    (17, 251, "LISD pin"),
    (17, 2, "LISD label"),
    (17, 3, "LISD net"),
    (17, 4, "LISD blockage"),
    (18, 0, "V0 drawing"),
    (18, 4, "V0 blockage"),
    (18, 251, "V0 PIN"),
    (19, 0, "M1 drawing"),
    (19, 251, "M1 pin"),
    (19, 2, "M1 label"),
    (19, 3, "M1 net"),
    (19, 4, "M1 blockage"),
    (88, 0, "SDT drawing"),
    (88, 4, "SDT blockage"),
    (97, 0, "SLVT drawing"),
    (98, 0, "LVT drawing"),
    (99, 0, "SRAMDRC drawing"),
    (100, 0, "BOUNDARY drawing"),
    (101, 0, "TEXT drawing"),
    (110, 0, "SRAMVT drawing"),
    (235, 5, "Die Area"),
]

ABOVE_M1 = [
    (21, 0, "V1 drawing"), (21, 4, "V1 blockage"), (21, 251, "V1 PIN"),
    (20, 0, "M2 drawing"), (20, 251, "M2 pin"), (20, 2, "M2 label"), (20, 3, "M2 net"), (20, 4, "M2 blockage"),
    (25, 0, "V2 drawing"), (25, 4, "V2 blockage"), (25, 251, "V2 PIN"),
    (30, 0, "M3 drawing"), (30, 251, "M3 pin"), (30, 2, "M3 label"), (30, 3, "M3 net"), (30, 4, "M3 blockage"),
    (35, 0, "V3 drawing"), (35, 4, "V3 blockage"), (35, 251, "V3 PIN"),
    (40, 0, "M4 drawing"), (40, 251, "M4 pin"), (40, 2, "M4 label"), (40, 3, "M4 net"), (40, 4, "M4 blockage"),
    (45, 0, "V4 drawing"), (45, 4, "V4 blockage"), (45, 251, "V4 PIN"),
    (50, 0, "M5 drawing"), (50, 251, "M5 pin"), (50, 2, "M5 label"), (50, 3, "M5 net"), (50, 4, "M5 blockage"),
    (55, 0, "V5 drawing"), (55, 4, "V5 blockage"), (55, 251, "V5 PIN"),
    (60, 0, "M6 drawing"), (60, 251, "M6 pin"), (60, 2, "M6 label"), (60, 3, "M6 net"), (60, 4, "M6 blockage"),
    (65, 0, "V6 drawing"), (65, 4, "V6 blockage"), (65, 251, "V6 PIN"),
    (70, 0, "M7 drawing"), (70, 251, "M7 pin"), (70, 2, "M7 label"), (70, 3, "M7 net"), (70, 4, "M7 blockage"),
    (75, 0, "V7 drawing"), (75, 4, "V7 blockage"), (75, 251, "V7 PIN"),
    (80, 0, "M8 drawing"), (80, 251, "M8 pin"), (80, 2, "M8 label"), (80, 3, "M8 net"), (80, 4, "M8 blockage"),
    (85, 0, "V8 drawing"), (85, 4, "V8 blockage"), (85, 251, "V8 PIN"),
    (90, 0, "M9 drawing"), (90, 251, "M9 pin"), (90, 2, "M9 label"), (90, 3, "M9 net"), (90, 4, "M9 blockage"),
    (95, 0, "V9 drawing"), (95, 4, "V9 blockage"), (95, 251, "V9 PIN"),
]

LAYER_MAP = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout", "asap7.lyp")
TILE_UM = 20.0
THREADS = 4


def cannot_run(message):
    print(f"ERROR {message}")
    sys.exit(2)


try:
    import klayout.db as db
except ImportError as error:
    cannot_run(f"no KLayout module: {error}")


def check_layer_map():
    """Every listed layer must stand in the kit's map under the same number and name."""
    try:
        text = open(LAYER_MAP).read()
    except OSError as error:
        cannot_run(f"no layer table: {error}")
    entries = set()
    for name, source in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+([^<]*?)\s*</name>\s*<source>(\d+/\d+)@", text):
        layer, datatype = source.split("/")
        entries.add((int(layer), int(datatype), name))
    missing = [entry for entry in THROUGH_M1 + ABOVE_M1 if entry not in entries]
    if missing:
        cannot_run(f"layers not in {LAYER_MAP}: " + ", ".join(f"{layer}/{datatype} {name}" for layer, datatype, name in missing))


def read_layout(path, top_name):
    if not os.path.isfile(path):
        cannot_run(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        cannot_run(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        cannot_run(f"{path} has no cell {top_name}")
    return layout, top


def flat_counts(layout, top):
    """Shapes per layer of the flattened top cell, texts left out."""
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            copies = instance.na * instance.nb if instance.is_regular_array() else 1
            placements[instance.cell_index] = placements.get(instance.cell_index, 0) + count * copies
    counts = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        total = 0
        for index, count in placements.items():
            shapes = layout.cell(index).shapes(layer_index)
            if shapes.is_empty():
                continue
            texts = sum(1 for _ in shapes.each(db.Shapes.STexts))
            total += (shapes.size() - texts) * count
        counts[(info.layer, info.datatype)] = (layer_index, total)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="A0 GDS")
    parser.add_argument("second", help="B0 GDS")
    parser.add_argument("--top", default="tench_rop")
    parser.add_argument("--report", help="file for the layer table")
    parser.add_argument("--names", nargs=2, default=["A0", "B0"], metavar=("FIRST", "SECOND"),
                        help="the two layouts' names in the table")
    parser.add_argument("--above", action="store_true",
                        help="XOR the layers above M1 too, and list those that differ; only layers through M1 can fail")
    args = parser.parse_args()

    check_layer_map()
    first, first_top = read_layout(args.first, args.top)
    second, second_top = read_layout(args.second, args.top)
    first_counts = flat_counts(first, first_top)
    second_counts = flat_counts(second, second_top)

    # Layers to compare, with any datatype of a layer number through M1
    names = {(layer, datatype): name for layer, datatype, name in THROUGH_M1 + ABOVE_M1}
    stems = {layer: re.sub(r" (drawing|pin|PIN|label|net|blockage)$", "", name) for layer, _, name in THROUGH_M1}
    compared_numbers = {layer for layer, _, _ in THROUGH_M1}
    present = set(first_counts) | set(second_counts)
    compared = sorted({(layer, datatype) for layer, datatype, _ in THROUGH_M1}
                      | {key for key in present if key[0] in compared_numbers})
    upper = sorted({(layer, datatype) for layer, datatype, _ in ABOVE_M1} | {key for key in present if key in names and key not in compared})
    xored = compared + (upper if args.above else [])
    unlisted = sorted(key for key in present if key not in names and key[0] not in compared_numbers)

    # Flat XOR in tiles
    processor = db.TilingProcessor()
    processor.dbu = first.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = THREADS
    scale = db.ICplxTrans(second.dbu / first.dbu)
    empty_first = first.layer()
    empty_second = second.layer()
    results = {}
    script = []
    for number, key in enumerate(xored):
        first_index = first_counts.get(key, (empty_first, 0))[0]
        second_index = second_counts.get(key, (empty_second, 0))[0]
        processor.input(f"a{number}", first, first_top.cell_index(), first_index)
        processor.input(f"b{number}", second, second_top.cell_index(), second_index, scale)
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue(";".join(script))
    processor.execute("XOR through M1" + (" and above" if args.above else ""))

    # Table
    lines = [f"XOR of {args.first} and {args.second}, top cell {args.top}, flattened, layers through M1"
             + (" and above" if args.above else ""),
             "",
             f"{'layer':>8}  {'name':<20}  {args.names[0] + ' shapes':>10}  {args.names[1] + ' shapes':>10}  {'XOR':>8}  result"]
    differing = 0
    for key in compared:
        count_first = first_counts.get(key, (None, 0))[1]
        count_second = second_counts.get(key, (None, 0))[1]
        count_xor = results[key].count()
        differing += count_xor > 0
        name = names.get(key, f"{stems[key[0]]} /{key[1]}")
        lines.append(f"{key[0]:>4}/{key[1]:<3}  {name:<20}  {count_first:>10}  {count_second:>10}  {count_xor:>8}  "
                     + ("differ" if count_xor else "equal"))
    upper_differing = []
    for key in upper:
        count_first = first_counts.get(key, (None, 0))[1]
        count_second = second_counts.get(key, (None, 0))[1]
        if args.above:
            count_xor = results[key].count()
            if count_xor:
                upper_differing.append(names[key])
            lines.append(f"{key[0]:>4}/{key[1]:<3}  {names[key]:<20}  {count_first:>10}  {count_second:>10}  {count_xor:>8}  "
                         + ("differ" if count_xor else "equal"))
        else:
            lines.append(f"{key[0]:>4}/{key[1]:<3}  {names[key]:<20}  {count_first:>10}  {count_second:>10}  {'':>8}  not compared")
    for key in unlisted:
        count_first = first_counts.get(key, (None, 0))[1]
        count_second = second_counts.get(key, (None, 0))[1]
        lines.append(f"{key[0]:>4}/{key[1]:<3}  {'(not in kit map)':<20}  {count_first:>10}  {count_second:>10}  {'':>8}  not compared")
    lines.append("")
    if args.above:
        lines.append(f"above M1, {len(upper_differing)} of {len(upper)} layers differ: " + (", ".join(upper_differing) or "none"))
    if differing:
        lines.append(f"FAIL {differing} of {len(compared)} layers through M1 differ")
    else:
        lines.append(f"PASS {len(compared)} layers through M1 equal")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    sys.exit(1 if differing else 0)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        traceback.print_exc()
        cannot_run(str(error))
