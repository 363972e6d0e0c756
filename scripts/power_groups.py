#!/usr/bin/env python3
"""Workload power by group, from a sign-off run's per-instance power.

Reads FOLDER/power/instances.tsv and FOLDER/report.json of one sign-off run
and splits the power into SRAMs, clock network, registers, hold buffers and
combinational cells. The clock network is the clock gates and the buffers of
the trunk and the trees (clkbuf_*, clock_trunk_*, clock_delay_*,
scan_clock_delay_*); hold buffers are the cells that hold repair named
hold*; registers are flops and latches, spare flops included. Fill and tap
cells, which draw nothing, are left out of the counts. The SRAMs
carry the power of their Liberty views in the instance list; sign-off adds
the power that its configuration states for each SRAM, which the report's
macro figure holds. The script fails if the groups do not add up to the
report's total and its group figures within 0.01 mW, or if a file or figure
is missing.

    power_groups.py FOLDER [--label NAME] [--tsv OUT]
"""
import argparse
import csv
import json
import sys

CLOCK_PREFIXES = ("clkbuf_", "clock_trunk_", "clock_delay_", "scan_clock_delay_")
REGISTER_PREFIXES = ("SDF", "DFF", "DHL", "DLL", "ASYNC_DFF")
PHYSICAL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")
GROUPS = ("SRAMs", "clock network", "registers", "hold buffers", "combinational")


def group_of(instance, cell):
    if cell.startswith("fakeram"):
        return "SRAMs"
    if cell.startswith("ICG") or instance.startswith(CLOCK_PREFIXES):
        return "clock network"
    if cell.startswith(REGISTER_PREFIXES):
        return "registers"
    if instance.startswith("hold"):
        return "hold buffers"
    return "combinational"


def fail(message):
    print(f"FAIL power_groups: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="output folder of a sign-off run")
    parser.add_argument("--label", default="", help="name of the run in the table")
    parser.add_argument("--tsv", help="also write the table here")
    args = parser.parse_args()

    try:
        figures = json.load(open(f"{args.folder}/report.json"))["figures"]
        rows = list(csv.DictReader(open(f"{args.folder}/power/instances.tsv"), delimiter="\t"))
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the run in {args.folder}: {error}")
    needed = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw")
    missing = [name for name in needed if name not in figures]
    if missing or not rows:
        fail(f"report.json lacks {' '.join(missing) or 'nothing'}; {len(rows)} instances")

    sums = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    for row in rows:
        if row.get("cell", "").startswith(PHYSICAL_PREFIXES):
            continue
        try:
            values = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        except (KeyError, ValueError) as error:
            fail(f"unparsed line {row}: {error}")
        entry = sums[group_of(row["instance"], row["cell"])]
        entry[0] += 1
        for index, value in enumerate(values):
            entry[index + 1] += value

    # The configuration's SRAM power comes on top of their Liberty power.
    stated = figures["macro_power_mw"] - sums["SRAMs"][4]
    total = sum(entry[4] for entry in sums.values()) + stated
    checks = [
        ("total", total, figures["power_mw"]),
        ("clock network", sums["clock network"][4], figures["clock_power_mw"]),
        ("registers", sums["registers"][4], figures["sequential_power_mw"]),
        ("combinational and hold buffers", sums["combinational"][4] + sums["hold buffers"][4],
         figures["combinational_power_mw"]),
    ]
    lines = [f"workload power by group (mW){' of ' + args.label if args.label else ''}, from {args.folder}",
             f"{'group':<34}{'cells':>8}{'internal':>10}{'switching':>11}{'leakage':>9}{'total':>9}"]
    for group in GROUPS:
        count, internal, switching, leakage, power = sums[group]
        lines.append(f"{group:<34}{count:>8}{internal:>10.3f}{switching:>11.3f}{leakage:>9.3f}{power:>9.3f}")
    lines.append(f"{'SRAM power stated in the config':<34}{'':>8}{'':>10}{'':>11}{'':>9}{stated:>9.3f}")
    outside = total - sums["SRAMs"][4] - stated
    lines.append(f"{'outside the SRAMs':<34}{'':>8}{'':>10}{'':>11}{'':>9}{outside:>9.3f}")
    lines.append(f"{'total':<34}{'':>8}{'':>10}{'':>11}{'':>9}{total:>9.3f}")
    for name, ours, theirs in checks:
        lines.append(f"sign-off's {name}: {theirs:.3f} mW, groups {ours:.3f} mW")
    print("\n".join(lines))
    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("group\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
            for group in GROUPS:
                out.write(group + "\t" + "\t".join(f"{value:.4f}" for value in sums[group]) + "\n")
            out.write(f"outside the SRAMs\t\t\t\t\t{outside:.4f}\n")
    bad = [name for name, ours, theirs in checks if abs(ours - theirs) > 0.01]
    if bad:
        fail(f"groups do not add up to sign-off's figures: {', '.join(bad)}")
    print("PASS power_groups")


if __name__ == "__main__":
    main()
