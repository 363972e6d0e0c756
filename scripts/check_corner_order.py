#!/usr/bin/env python3
"""Order of delays across the corners in a revision's hand-off timing models.

Reads NAME_ss.lib, NAME_tt.lib and NAME_ff.lib in a hand-off folder and
checks every delay table (cell_rise and cell_fall of every timing arc): the
delay at FF is below that at TT, and that at TT below that at SS. A delay
that two corners share fails too: a model written in a session that had
another corner loaded can carry that corner's clock-to-output (a fast model
with the slow delays hides hold misses in the parent), and three models
that all carry the slow delays would pass an order that allows equality. Each
model has its own index points (input slews and loads), so the three tables
of an arc are compared at every index point of any of them that lies in the
range that all three cover, each read there by bilinear interpolation. An
arc that a model lacks, or tables whose ranges do not overlap, cannot be
compared and fail the check, as does a file without any arc.

    check_corner_order.py FOLDER [--top tench_rop]
"""
import argparse
import re
import sys

DELAY_TABLES = ("cell_rise", "cell_fall")
ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse(text):
    """Nested groups as (name, args, attributes, children)."""
    stream = tokens(text)
    position = 0

    def group(name, args):
        nonlocal position
        attributes, children = {}, []
        while position < len(stream):
            token = stream[position]
            if token == "}":
                position += 1
                return (name, args, attributes, children)
            key = token
            position += 1
            if stream[position] == ":":
                value = stream[position + 1]
                position += 2
                while stream[position] != ";":
                    value += stream[position]
                    position += 1
                position += 1
                attributes[key] = value.strip('"')
            elif stream[position] == "(":
                position += 1
                values = []
                while stream[position] != ")":
                    if stream[position] != ",":
                        values.append(stream[position].strip('"'))
                    position += 1
                position += 1
                if stream[position] == "{":
                    position += 1
                    children.append(group(key, values))
                else:
                    if stream[position] == ";":
                        position += 1
                    attributes.setdefault(key, []).append(values)
            else:
                raise ValueError(f"unexpected token {stream[position]!r} after {key!r}")
        raise ValueError(f"group {name} {args} is not closed")

    top = []
    while position < len(stream):
        name = stream[position]
        if stream[position + 1] != "(":
            raise ValueError(f"no group at {name!r}")
        position += 2
        args = []
        while stream[position] != ")":
            if stream[position] != ",":
                args.append(stream[position].strip('"'))
            position += 1
        position += 2  # ")" and "{"
        top.append(group(name, args))
    return top


def numbers(entries):
    return [float(value) for entry in entries for part in entry for value in part.split(",") if value.strip()]


def delay_tables(library):
    """(pin, arc attributes, table) -> (index_1, index_2, values), with a count for repeats"""
    found = {}
    templates = {}
    for node in library:
        for child in node[3]:
            if child[0] == "lu_table_template" and child[1]:
                attributes = child[2]
                templates[child[1][0]] = (
                    tuple(attributes.get(f"variable_{axis}", "") for axis in (1, 2)),
                    tuple(numbers(attributes.get("index_1", []))),
                    tuple(numbers(attributes.get("index_2", []))))

    def walk(node, pin):
        name, args, attributes, children = node
        if name in ("pin", "bus", "bundle"):
            pin = args[0] if args else pin
        if name == "timing":
            arc = tuple(attributes.get(key, "") for key in ARC_KEYS)
            for child in children:
                if child[0] in DELAY_TABLES:
                    child_attributes = child[2]
                    key = (pin, arc, child[0])
                    count = sum(1 for existing in found if existing[:3] == key)
                    variables, index_1, index_2 = templates.get(child[1][0] if child[1] else "", (("", ""), (), ()))
                    index_1 = tuple(numbers(child_attributes.get("index_1", []))) or index_1
                    index_2 = tuple(numbers(child_attributes.get("index_2", []))) or index_2
                    found[key + (count,)] = (index_1, index_2, numbers(child_attributes.get("values", [])), variables)
        for child in children:
            walk(child, pin)

    for node in library:
        walk(node, "")
    return found


def grid(table):
    index_1, index_2, values = table[:3]
    index_1 = list(index_1) or [0.0]
    index_2 = list(index_2) or [0.0]
    if len(values) != len(index_1) * len(index_2):
        raise ValueError(f"{len(values)} values for {len(index_1)} x {len(index_2)} points")
    return index_1, index_2, [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]


def bracket(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    for low in range(len(axis) - 1):
        if value <= axis[low + 1] or low == len(axis) - 2:
            span = axis[low + 1] - axis[low]
            return low, low + 1, (value - axis[low]) / span if span else 0.0


def interpolate(table, x, y):
    index_1, index_2, rows = grid(table)
    i0, i1, fx = bracket(index_1, x)
    j0, j1, fy = bracket(index_2, y)
    top = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * fy
    bottom = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * fy
    return top + (bottom - top) * fx


def comparison_points(tables):
    """Index points of any of the tables inside the range that all cover"""
    grids = [grid(table) for table in tables]
    ranges = []
    for axis in (0, 1):
        low = max(min(g[axis]) for g in grids)
        high = min(max(g[axis]) for g in grids)
        if low > high:
            return None
        ranges.append(sorted({v for g in grids for v in g[axis] if low <= v <= high} | {low, high}))
    return [(x, y) for x in ranges[0] for y in ranges[1]]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--top", default="tench_rop")
    args = parser.parse_args()

    corners = {}
    for process in ("ss", "tt", "ff"):
        path = f"{args.folder}/{args.top}_{process}.lib"
        try:
            corners[process] = delay_tables(parse(open(path).read()))
        except (OSError, ValueError, IndexError) as error:
            print(f"FAIL check_corner_order: cannot read {path}: {error}")
            sys.exit(1)
        if not corners[process]:
            print(f"FAIL check_corner_order: {path} has no delay table")
            sys.exit(1)

    failures = []
    keys = set(corners["ss"]) | set(corners["tt"]) | set(corners["ff"])
    entries = 0
    for key in sorted(keys, key=str):
        tables = [corners[process].get(key) for process in ("ss", "tt", "ff")]
        if None in tables:
            failures.append(f"{key[0]} {key[1][0]} {key[2]}: not in every model")
            continue
        if len({table[3] for table in tables}) != 1:
            failures.append(f"{key[0]} {key[1][0]} {key[2]}: the models index the table by other variables")
            continue
        try:
            points = comparison_points(tables)
        except ValueError as error:
            failures.append(f"{key[0]} {key[1][0]} {key[2]}: {error}")
            continue
        if points is None:
            failures.append(f"{key[0]} {key[1][0]} {key[2]}: the models' index ranges do not overlap")
            continue
        for x, y in points:
            slow, typical, fast = (interpolate(table, x, y) for table in tables)
            entries += 1
            if not (fast < typical and typical < slow):
                failures.append(f"{key[0]} from {key[1][0]} ({key[1][1]}, {key[2]}) at {x:g}, {y:g}: "
                                f"SS {slow:.5g}, TT {typical:.5g}, FF {fast:.5g}")
    print(f"{len(keys)} delay tables, {entries} entries compared")
    for failure in failures[:20]:
        print(f"  {failure}")
    if failures:
        print(f"FAIL check_corner_order: {len(failures)} tables or entries out of order, equal at two corners "
              f"or not comparable")
        sys.exit(1)
    print("PASS check_corner_order: every delay is smaller at FF than at TT, and at TT than at SS")


if __name__ == "__main__":
    main()
