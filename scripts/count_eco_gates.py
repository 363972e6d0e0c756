#!/usr/bin/env python3
"""Netlist difference of two steppings, and the spare gates of each change."""

import argparse
import collections
import re
import sys

# Each change drives one kept buffer; limits from the specification, B0 respin
CHANGES = [
    ("a", "u_tile_store.u_accept.u_buffer", 20, 0),
    ("b", "u_axil_regs.u_seam_flag.u_buffer", 10, 1),
]

# C0 counters: register prefix and the register of the count enable; limits
# per counter from the plan, stepping C0
COUNTERS = [
    ("drop", "u_frame_ctrl.drop_count", "u_lookup.count_drop"),
    ("error", "u_frame_ctrl.error_count", "u_lookup.count_error"),
    ("bresp", "u_frame_ctrl.bresp_count", "u_axi_writer.response_error"),
]
COUNTER_GATES = 20
COUNTER_FLOPS = 1
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DHL|DLL)")
TIE = re.compile(r"^TIE(HI|LO)")
COPY = re.compile(r"^(INV|BUF)x")
SPARE = re.compile(r"^spare_\d+_\w+$")
SPARE_LOW = re.compile(r"^spare_\d+_low$")
CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"CLK", "SE", "SI"}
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


def compare(old, new, old_assigns, new_assigns, names):
    """Instances added, removed, retyped or rewired; the rewired ones and the failures."""
    failures = []
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    retyped = sorted(name for name in set(old) & set(new) if old[name][0] != new[name][0])
    rewired = sorted(name for name in set(old) & set(new) if old[name][0] == new[name][0] and old[name][1] != new[name][1])
    print(f"instances: {len(old)} in {names[0]}, {len(new)} in {names[1]}")
    for label, found in (("added", added), ("removed", removed), ("changed cell type", retyped)):
        print(f"{label}: {len(found)}")
        for name in found[:20]:
            cells = " -> ".join(dict.fromkeys(netlist[name][0] for netlist in (old, new) if name in netlist))
            print(f"  {name} ({cells})")
        if found:
            failures.append(f"{len(found)} instances {label}")
    print(f"pin connections changed: {len(rewired)}")
    if old_assigns != new_assigns:
        print(f"assign statements changed: {len(old_assigns ^ new_assigns)}")
        failures.append("assign statements changed")
    return rewired, failures


def count_b0(old, new, old_assigns, new_assigns):
    rewired, failures = compare(old, new, old_assigns, new_assigns, ("A0", "B0"))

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
        failures += flop_moves(flops, old, new)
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
    return failures


def flop_moves(flops, old, new):
    failures = []
    for name in flops:
        moved = sorted(pin for pin in set(old[name][1]) | set(new[name][1])
                       if pin != "D" and pin not in OUTPUT_PINS and old[name][1].get(pin) != new[name][1].get(pin))
        if moved:
            failures.append(f"spare flop {name} changed {', '.join(moved)} besides D")
    return failures


def loads_of(instances):
    loads = collections.defaultdict(list)
    for name, (cell, connections) in instances.items():
        for pin, nets in connections.items():
            if pin not in OUTPUT_PINS:
                for net in nets:
                    loads[net].append((name, pin))
    return loads


def output_nets(connections):
    return [net for pin, nets in connections.items() if pin in OUTPUT_PINS for net in nets]


def copies(net, polarity, instances, loads):
    """A register output and the nets of the buffers and inverters behind it, with polarity."""
    found = {net: polarity}
    pending = [net]
    while pending:
        source = pending.pop()
        for name, pin in loads.get(source, ()):
            cell, connections = instances[name]
            if SPARE.match(name) or not COPY.match(cell):
                continue
            for copy in output_nets(connections):
                if copy not in found:
                    found[copy] = -found[source] if cell.startswith("INV") else found[source]
                    pending.append(copy)
    return found


def register_nets(name, instances, loads):
    cell, connections = instances[name]
    nets = {}
    for pin, polarity in (("QN", -1), ("Q", 1)):
        for net in connections.get(pin, ()):
            nets.update(copies(net, polarity, instances, loads))
    return nets


def spare_in_use(name, instances, loads):
    """A spare is free while every input but its clock and scan pins sits on a tie-low net
    and, for a gate, nothing reads its output."""
    cell, connections = instances[name]
    for pin, nets in connections.items():
        if pin in OUTPUT_PINS or pin in SCAN_PINS:
            continue
        if any(not SPARE_LOW.match(net) for net in nets):
            return True
    if SEQUENTIAL.match(cell):
        return False
    return any(loads.get(net) for net in output_nets(connections))


def feeds_registers(root, moved, instances, loads, registers):
    """Whether the root's moved input reaches a D pin of the registers through logic alone."""
    cell, connections = instances[root]
    if SEQUENTIAL.match(cell) or CLOCK_PINS & set(connections):
        return root in registers and set(moved) == {"D"}
    seen = {root}
    pending = output_nets(connections)
    while pending:
        for name, pin in loads.get(pending.pop(), ()):
            if name in registers and pin == "D":
                return True
            cell, connections = instances[name]
            if name in seen or SEQUENTIAL.match(cell) or CLOCK_PINS & set(connections):
                continue
            seen.add(name)
            pending += output_nets(connections)
    return False


def counter_cone(root, moved, instances, driver, fresh):
    """Fresh cells in the fan-in of the root's moved inputs, and the nets where the cone stops."""
    found = set()
    leaves = set()
    pending = [net for pin in moved if pin not in OUTPUT_PINS for net in instances[root][1].get(pin, ())]
    while pending:
        net = pending.pop()
        source = driver.get(net)
        if source not in fresh:
            leaves.add(net)
            continue
        if source in found:
            continue
        found.add(source)
        cell, connections = instances[source]
        pins = ["D"] if SEQUENTIAL.match(cell) else [pin for pin in connections if pin not in OUTPUT_PINS]
        pending += [net for pin in pins for net in connections.get(pin, ())]
    return found, leaves


def count_c0(old, new, old_assigns, new_assigns):
    rewired, failures = compare(old, new, old_assigns, new_assigns, ("B0", "C0"))
    old_loads = loads_of(old)
    new_loads = loads_of(new)
    new_driver = drivers(new)

    # Spares taken by C0, and any that B0 already used
    def spares(instances):
        return [name for name, (cell, _) in instances.items() if SPARE.match(name) and not TIE.match(cell)]
    used_before = {name for name in spares(old) if spare_in_use(name, old, old_loads)}
    used_after = {name for name in spares(new) if spare_in_use(name, new, new_loads)}
    print(f"spares in use: {len(used_before)} in B0, {len(used_after)} in C0")
    for name in rewired:
        if name in used_before:
            print(f"  B0 spare rewired: {name} ({new[name][0]})")
            failures.append(f"{name} is used by B0 and rewired in C0")

    # Cells to count: the rewired ones and the spares that C0 put to use
    fresh = (set(rewired) | used_after) - (used_before - set(rewired))

    # Each counter's registers, its enable and the nets that carry them
    counters = []
    for counter, prefix, enable in COUNTERS:
        bit_pattern = re.compile(re.escape(prefix) + r"\[(\d+)\]")
        registers = {name: int(match.group(1)) for name in old
                     for match in [bit_pattern.match(name)] if match and SEQUENTIAL.match(old[name][0])}
        enable_pattern = re.compile(re.escape(enable) + r"(\$|$)")
        enables = [name for name in old if enable_pattern.match(name) and SEQUENTIAL.match(old[name][0])]
        if not registers or len(enables) != 1:
            failures.append(f"counter {counter}: {len(registers)} registers {prefix}[..] and "
                            f"{len(enables)} registers {enable} in B0")
            continue
        bit_nets = {}
        for name, bit in registers.items():
            bit_nets.update({net: bit for net in register_nets(name, old, old_loads)})
        enable_nets = register_nets(enables[0], old, old_loads)
        counters.append((counter, registers, enables[0], bit_nets, enable_nets))

    # Roots: non-spare cells whose rewired input sat on a count enable
    roots = collections.defaultdict(dict)
    strangers = set()
    for name in rewired:
        if SPARE.match(name):
            continue
        cell, connections = old[name]
        moved = sorted(pin for pin in set(connections) | set(new[name][1])
                       if connections.get(pin) != new[name][1].get(pin))
        owners = [counter for counter, _, _, _, enable_nets in counters
                  if any(net in enable_nets for pin in moved if pin not in OUTPUT_PINS
                         for net in connections.get(pin, ()))]
        if len(owners) != 1:
            print(f"  not a spare: {name} ({cell})")
            failures.append(f"{name} is rewired but is neither a spare nor a load of one count enable")
            strangers.add(name)
            continue
        roots[owners[0]][name] = moved
    all_roots = {name for found in roots.values() for name in found}
    fresh -= all_roots

    # Cones of the roots, counter by counter
    owners = collections.defaultdict(list)
    for counter, registers, enable, bit_nets, enable_nets in counters:
        members = set()
        leaves = set()
        for root, moved in roots[counter].items():
            found, stops = counter_cone(root, moved, new, new_driver, fresh)
            members |= found
            leaves |= stops
        for name in members:
            owners[name].append(counter)
        flops = sorted(name for name in members if SEQUENTIAL.match(new[name][0]))
        gates = sorted(name for name in members if name not in flops and not TIE.match(new[name][0]))
        types = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", new[name][0]) for name in gates)
        print(f"counter {counter} ({len(registers)} registers, enable {enable}): "
              f"{len(roots[counter])} enable loads rewired, {len(gates)} gates (at most {COUNTER_GATES}), "
              f"{len(flops)} flops (at most {COUNTER_FLOPS})")
        for root, moved in sorted(roots[counter].items()):
            for pin in moved:
                before = ",".join(old[root][1].get(pin, ())) or "-"
                after = ",".join(new[root][1].get(pin, ())) or "-"
                print(f"  load {root} ({new[root][0]}) {pin}: {before} -> {after}")
                if pin in OUTPUT_PINS or not any(net in enable_nets for net in old[root][1].get(pin, ())):
                    failures.append(f"counter {counter}: load {root} changed {pin}, which did not carry the enable")
            if not feeds_registers(root, moved, old, old_loads, registers):
                failures.append(f"counter {counter}: load {root} lies outside the counter's next-state cone")
        for cell, count in sorted(types.items()):
            print(f"  {count:>3}  {cell}")
        for name in sorted(members):
            print(f"    {name} ({new[name][0]})")

        # Nets where the cone stops: count bits, the enable, ties and others
        bits = {bit_nets[net] for net in leaves if net in bit_nets}
        enable_reads = sorted(net for net in leaves if net in enable_nets)
        tie_reads = sorted(net for net in leaves if new_driver.get(net) in new and TIE.match(new[new_driver[net]][0]))
        others = sorted(set(leaves) - set(bit_nets) - set(enable_reads) - set(tie_reads))
        print(f"  reads count bits {format_bits(bits)}, enable {' '.join(enable_reads) or 'none'}, "
              f"ties {' '.join(tie_reads) or 'none'}")
        for net in others:
            source = new_driver.get(net)
            print(f"  reads {net} ({f'from {source} ({new[source][0]})' if source else 'undriven or a port'})")

        failures += flop_moves(flops, old, new)
        if not roots[counter]:
            failures.append(f"counter {counter}: no load of the count enable is rewired")
        if len(gates) > COUNTER_GATES:
            failures.append(f"counter {counter} uses {len(gates)} gates, more than {COUNTER_GATES}")
        if len(flops) > COUNTER_FLOPS:
            failures.append(f"counter {counter} uses {len(flops)} flops, more than {COUNTER_FLOPS}")

    shared = sorted(name for name, found in owners.items() if len(found) > 1)
    if shared:
        print(f"cells counted in more than one counter: {', '.join(shared)}")
    stray = sorted(fresh - set(owners) - strangers)
    if stray:
        print(f"changed cells in no counter's cone: {len(stray)}")
        for name in stray:
            print(f"  {name} ({new[name][0]})")
        failures.append(f"{len(stray)} changed cells belong to no counter")
    return failures


def format_bits(bits):
    """Bit numbers as ranges, such as 0-3,7."""
    ranges = []
    for bit in sorted(bits):
        if ranges and bit == ranges[-1][1] + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return ",".join(str(low) if low == high else f"{low}-{high}" for low, high in ranges) or "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="netlist of the earlier stepping (A0, or B0 for C0)")
    parser.add_argument("second", help="netlist of the stepping counted (B0 or C0)")
    parser.add_argument("--stepping", choices=("b0", "c0"), default="b0")
    parser.add_argument("--top", default="tench_rop")
    args = parser.parse_args()

    try:
        old, old_assigns = read_netlist(args.first, args.top)
        new, new_assigns = read_netlist(args.second, args.top)
    except (NetlistError, ValueError, IndexError) as error:
        cannot_run(str(error) if isinstance(error, NetlistError) else f"netlist not understood: {error}")

    count = count_c0 if args.stepping == "c0" else count_b0
    failures = count(old, new, old_assigns, new_assigns)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS count_eco_gates")


if __name__ == "__main__":
    main()
