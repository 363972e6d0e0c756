#!/usr/bin/env python3
"""Netlist difference of A0 and B0, and the spare gates of each B0 change."""

import argparse
import collections
import re
import sys

# Each change drives one kept buffer; limits from the specification, B0 respin
CHANGES = [
    ("a", "u_tile_store.u_accept.u_buffer", 20, 0),
    ("b", "u_axil_regs.u_seam_flag.u_buffer", 10, 1),
]
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DHL|DLL)")
TIE = re.compile(r"^TIE(HI|LO)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class NetlistError(Exception):
    pass


def cannot_run(message):
    print(f"ERROR {message}")
    sys.exit(2)


def tokens_of(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
    return TOKEN.findall(text)


def net_name(words):
    """One net or bit as text, escaped names without their backslash and trailing space."""
    return "".join(word[1:] if word.startswith("\\") else word for word in words)


def split_expression(words):
    """The nets of a pin expression, concatenations opened."""
    if not words:
        return ()
    if words[0] != "{":
        return (net_name(words),)
    nets = []
    current = []
    depth = 0
    for word in words[1:-1]:
        if word == "," and depth == 0:
            nets.append(net_name(current))
            current = []
            continue
        depth += word in "{[("
        depth -= word in "}])"
        current.append(word)
    if current:
        nets.append(net_name(current))
    return tuple(nets)


def read_netlist(path, top):
    """Instances of the top module as {name: (cell, {pin: nets})}, and its assigns."""
    words = tokens_of(path)
    modules = {}
    position = 0
    while position < len(words):
        if words[position] != "module":
            position += 1
            continue
        name = net_name([words[position + 1]])
        instances = {}
        assigns = set()
        position = words.index(";", position) + 1
        while words[position] != "endmodule":
            first = words[position]
            if first in DECLARATIONS:
                position = words.index(";", position) + 1
                continue
            if first == "assign":
                end = words.index(";", position)
                assigns.add(net_name(words[position + 1:end]))
                position = end + 1
                continue
            cell = first
            position += 1
            if words[position] == "#":
                position += 2
                depth = 1
                while depth:
                    depth += words[position] == "("
                    depth -= words[position] == ")"
                    position += 1
            instance = net_name([words[position]])
            position += 1
            if words[position] != "(":
                raise NetlistError(f"{path}: instance {instance} of {cell} has no pin list")
            position += 1
            connections = {}
            while words[position] != ")":
                if words[position] == ",":
                    position += 1
                    continue
                if words[position] != ".":
                    raise NetlistError(f"{path}: instance {instance} connects pins by position")
                pin = words[position + 1]
                position += 3
                depth = 1
                start = position
                while depth:
                    depth += words[position] == "("
                    depth -= words[position] == ")"
                    position += 1
                connections[pin] = split_expression(words[start:position - 1])
            if words[position + 1] != ";":
                raise NetlistError(f"{path}: instance {instance} is not closed")
            position += 2
            if instance in instances:
                raise NetlistError(f"{path}: instance {instance} appears twice")
            instances[instance] = (cell, {pin: nets for pin, nets in connections.items() if nets})
        modules[name] = (instances, assigns)
        position += 1
    if top not in modules:
        raise NetlistError(f"{path} holds no module {top}")
    if not modules[top][0]:
        raise NetlistError(f"{path}: module {top} holds no instances")
    return modules[top]


def drivers(instances):
    driver = {}
    for name, (cell, connections) in instances.items():
        for pin, nets in connections.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    driver[net] = name
    return driver


def cone(root, instances, driver, changed_spares):
    """Changed spare cells in the fan-in of the root's input, through changed spare cells only."""
    found = set()
    cell, connections = instances[root]
    pending = [net for pin, nets in connections.items() if pin not in OUTPUT_PINS for net in nets]
    while pending:
        source = driver.get(pending.pop())
        if source not in changed_spares or source in found:
            continue
        found.add(source)
        cell, connections = instances[source]
        pins = ["D"] if SEQUENTIAL.match(cell) else [pin for pin in connections if pin not in OUTPUT_PINS]
        pending += [net for pin in pins for net in connections.get(pin, ())]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="A0 netlist")
    parser.add_argument("second", help="B0 netlist")
    parser.add_argument("--top", default="tench_rop")
    args = parser.parse_args()

    try:
        old, old_assigns = read_netlist(args.first, args.top)
        new, new_assigns = read_netlist(args.second, args.top)
    except (NetlistError, ValueError, IndexError) as error:
        cannot_run(str(error) if isinstance(error, NetlistError) else f"netlist not understood: {error}")

    failures = []

    # Instances added, removed, retyped or rewired
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    retyped = sorted(name for name in set(old) & set(new) if old[name][0] != new[name][0])
    rewired = sorted(name for name in set(old) & set(new) if old[name][0] == new[name][0] and old[name][1] != new[name][1])
    print(f"instances: {len(old)} in A0, {len(new)} in B0")
    for label, names in (("added", added), ("removed", removed), ("changed cell type", retyped)):
        print(f"{label}: {len(names)}")
        for name in names[:20]:
            cells = " -> ".join(dict.fromkeys(netlist[name][0] for netlist in (old, new) if name in netlist))
            print(f"  {name} ({cells})")
        if names:
            failures.append(f"{len(names)} instances {label}")
    print(f"pin connections changed: {len(rewired)}")
    if old_assigns != new_assigns:
        print(f"assign statements changed: {len(old_assigns ^ new_assigns)}")
        failures.append("assign statements changed")

    # Rewired cells other than spares: the kept buffers, and ties cut from them
    roots = {root for _, root, _, _ in CHANGES}
    old_driver = drivers(old)
    root_ties = {old_driver.get(net) for root in roots if root in old
                 for pin, nets in old[root][1].items() if pin not in OUTPUT_PINS for net in nets}
    changed_spares = {name for name in rewired if name.startswith("spare_")}
    for name in rewired:
        if name in changed_spares:
            continue
        cell = new[name][0]
        if name in roots:
            print(f"  kept buffer rewired: {name}")
        elif name in root_ties and TIE.match(cell):
            print(f"  tie cut from a kept buffer: {name}")
        else:
            print(f"  not a spare: {name} ({cell})")
            failures.append(f"{name} is rewired but is not a spare cell")

    # Changed spares sorted by the change whose kept buffer they feed
    new_driver = drivers(new)
    owners = collections.defaultdict(list)
    for change, root, gate_limit, flop_limit in CHANGES:
        if root not in new:
            failures.append(f"change ({change}): kept buffer {root} is not in B0")
            continue
        members = cone(root, new, new_driver, changed_spares)
        for name in members:
            owners[name].append(change)
        flops = sorted(name for name in members if SEQUENTIAL.match(new[name][0]))
        gates = sorted(name for name in members if name not in flops and not TIE.match(new[name][0]))
        types = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", new[name][0]) for name in gates)
        print(f"change ({change}) into {root}: {len(gates)} gates (at most {gate_limit}), "
              f"{len(flops)} flops (at most {flop_limit})")
        for cell, count in sorted(types.items()):
            print(f"  {count:>3}  {cell}")
        for name in sorted(members):
            print(f"    {name} ({new[name][0]})")

        # A spare flop keeps its clock leaf and its place in the scan chain
        for name in flops:
            moved = sorted(pin for pin in set(old[name][1]) | set(new[name][1])
                           if pin != "D" and pin not in OUTPUT_PINS and old[name][1].get(pin) != new[name][1].get(pin))
            if moved:
                failures.append(f"spare flop {name} changed {', '.join(moved)} besides D")
        if len(gates) > gate_limit:
            failures.append(f"change ({change}) uses {len(gates)} gates, more than {gate_limit}")
        if len(flops) > flop_limit:
            failures.append(f"change ({change}) uses {len(flops)} flops, more than {flop_limit}")
    shared = sorted(name for name, changes in owners.items() if len(changes) > 1)
    if shared:
        print(f"spares counted in both changes: {', '.join(shared)}")
    stray = sorted(changed_spares - set(owners))
    if stray:
        print(f"changed spares that feed neither kept buffer: {len(stray)}")
        for name in stray:
            print(f"  {name} ({new[name][0]})")
        failures.append(f"{len(stray)} changed spares belong to neither change")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS count_eco_gates")


if __name__ == "__main__":
    main()
