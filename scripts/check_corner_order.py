#!/usr/bin/env python3
"""Order of delays across the corners in a revision's hand-off timing models.

Reads NAME_ss.lib, NAME_tt.lib and NAME_ff.lib in a hand-off folder and
checks every delay table (cell_rise and cell_fall of every timing arc) entry
by entry: the delay at FF is at most that at TT, and that at TT at most that
at SS. An arc that a model lacks, or tables on different index points,
cannot be compared and fail the check, as does a file without any arc.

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
                    found[key + (count,)] = (
                        tuple(numbers(child_attributes.get("index_1", []))),
                        tuple(numbers(child_attributes.get("index_2", []))),
                        numbers(child_attributes.get("values", [])))
        for child in children:
            walk(child, pin)

    for node in library:
        walk(node, "")
    return found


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
    entries = equal = 0
    for key in sorted(keys, key=str):
        tables = [corners[process].get(key) for process in ("ss", "tt", "ff")]
        if None in tables:
            failures.append(f"{key[0]} {key[1][0]} {key[2]}: not in every model")
            continue
        if len({table[:2] for table in tables}) != 1 or len({len(table[2]) for table in tables}) != 1:
            failures.append(f"{key[0]} {key[1][0]} {key[2]}: index points differ between the models")
            continue
        for slow, typical, fast in zip(tables[0][2], tables[1][2], tables[2][2]):
            entries += 1
            if not fast <= typical <= slow:
                failures.append(f"{key[0]} from {key[1][0]} ({key[1][1]}, {key[2]}): SS {slow}, TT {typical}, FF {fast}")
            elif fast == typical or typical == slow:
                equal += 1
    print(f"{len(keys)} delay tables, {entries} entries compared, {equal} with two corners equal")
    for failure in failures[:20]:
        print(f"  {failure}")
    if failures:
        print(f"FAIL check_corner_order: {len(failures)} tables or entries out of order or not comparable")
        sys.exit(1)
    print("PASS check_corner_order: every delay is at most as large at FF as at TT, and at TT as at SS")


if __name__ == "__main__":
    main()
