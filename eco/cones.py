#!/usr/bin/env python3
"""Fan-in cones of the changed registers, from the patched synthesis into the released layout's netlist."""

import argparse
import json
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def read_directions(lefs):
    directions = defaultdict(dict)
    kinds = {}
    for path in lefs:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "CLASS" and macro and pin is None and macro not in kinds:
                    kinds[macro] = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions, kinds


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    header = text.index(");")
    ports = {}
    for kind, high, low, name in PORT.findall(text):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = kind
        else:
            ports[name] = kind
    cells = {}
    for match in INSTANCE.finditer(text, header + 2):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        pins = {}
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net
        cells[name.strip().lstrip("\\")] = (master, pins)
    return ports, cells


def base_name(instance):
    """Register name without the mapping suffix that synthesis appends ($_DFF_P_ and the like)."""
    name = instance.lstrip("\\")
    return name.split("$", 1)[0]


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="flat netlist of the patched RTL's synthesis")
    parser.add_argument("--old", required=True, help="flat netlist of the released layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="file of changed register names, one pattern a line")
    parser.add_argument("--tcl", required=True, help="edits for the router, written here")
    parser.add_argument("--json", required=True, help="summary, written here")
    args = parser.parse_args()

    directions, kinds = read_directions(args.lef)
    new_ports, new_cells = read_netlist(args.new)
    old_ports, old_cells = read_netlist(args.old)

    if set(new_ports) != set(old_ports):
        sys.exit(f"cones: the ports differ: {sorted(set(new_ports) ^ set(old_ports))[:8]}")

    def output_pins(master, pins):
        if master not in directions:
            sys.exit(f"cones: no LEF for {master}")
        return [pin for pin in pins if directions[master].get(pin) == "OUTPUT"]

    drivers = {}
    for name, (master, pins) in new_cells.items():
        for pin in output_pins(master, pins):
            drivers[pins[pin]] = (name, pin)

    old_registers = {}
    for name, (master, pins) in old_cells.items():
        if is_register(master):
            old_registers.setdefault(base_name(name), []).append(name)
    old_boundary = {}
    for name, (master, pins) in old_cells.items():
        old_boundary[name] = master

    # Changed registers: those listed, and every register that the released layout lacks
    patterns = []
    with open(args.registers) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                patterns.append(line)
    new_registers = {base_name(name): name for name, (master, _) in new_cells.items() if is_register(master)}
    added = sorted(base for base in new_registers if base not in old_registers)
    listed = set()
    for pattern in patterns:
        regex = re.compile(".*".join(re.escape(part) for part in pattern.split("*")) + "$")
        found = [base for base in new_registers if regex.match(base)]
        if not found:
            sys.exit(f"cones: '{pattern}' matches no register of the patched synthesis")
        listed.update(found)
    unlisted = [base for base in added if base not in listed]
    if unlisted:
        sys.exit(f"cones: new registers not in {args.registers}: {unlisted}")
    removed = sorted(base for base in old_registers if base not in new_registers)
    if removed:
        sys.exit(f"cones: registers of the released layout that the patched RTL lacks: {removed[:8]}")
    targets = sorted(listed)

    # Walk back from each changed register's data input to registers, macros and ports
    copied = {}
    order = []
    boundary = set()

    def source_of(net):
        if net in new_ports:
            return ("port", net)
        if net not in drivers:
            sys.exit(f"cones: net {net} has no driver in the patched netlist")
        name, pin = drivers[net]
        master = new_cells[name][0]
        # Buffers carry no function; repair buffers the copy where it needs to
        if is_buffer(master):
            return source_of(new_cells[name][1]["A"])
        if is_register(master) or kinds.get(master) == "BLOCK":
            base = base_name(name) if is_register(master) else name
            if is_register(master) and base in listed:
                return ("new", base, pin)
            if is_register(master):
                if base not in old_registers or len(old_registers[base]) != 1:
                    sys.exit(f"cones: register {base} is not exactly once in the released layout")
                return ("old", old_registers[base][0], pin)
            if name not in old_boundary:
                sys.exit(f"cones: macro {name} is not in the released layout")
            return ("old", name, pin)
        return ("cell", name, pin)

    stack = []
    for base in targets:
        master, pins = new_cells[new_registers[base]]
        stack.append(pins["D"])
    while stack:
        net = stack.pop()
        source = source_of(net)
        if source[0] != "cell":
            boundary.add(source)
            continue
        name = source[1]
        if name in copied:
            continue
        copied[name] = None
        order.append(name)
        master, pins = new_cells[name]
        outputs = set(output_pins(master, pins))
        for pin, input_net in pins.items():
            if pin not in outputs:
                stack.append(input_net)

    # Names in the layout: cells eco_N, nets eco_net_N, in a fixed order
    order.sort()
    for index, name in enumerate(order):
        copied[name] = f"eco_{index}"
    net_names = {}

    def net_ref(net):
        source = source_of(net)
        if source[0] == "port":
            return ["port", source[1]]
        if source[0] == "new":
            return ["flop", new_registers[source[1]], source[2]]
        if source[0] == "old":
            return ["pin", source[1], source[2]]
        key = (source[1], source[2])
        if key not in net_names:
            net_names[key] = f"eco_net_{len(net_names)}"
        return ["net", net_names[key]]

    lines = ["# ECO edits: cones of the changed registers, written by eco/cones.py", ""]
    lines.append("# New registers")
    for base in targets:
        name = new_registers[base]
        if base in old_registers:
            continue
        lines.append(f"eco_register {{{name}}} {new_cells[name][0]}")
    lines.append("")
    lines.append("# Cone cells")
    for name in order:
        lines.append(f"eco_cell {copied[name]} {new_cells[name][0]}")
    lines.append("")
    lines.append("# Connections")
    for name in order:
        master, pins = new_cells[name]
        for pin in sorted(pins):
            lines.append(f"eco_connect {copied[name]} {pin} {{{' '.join(net_ref(pins[pin]))}}}")
    lines.append("")
    lines.append("# Data inputs of the changed registers")
    for base in targets:
        name = new_registers[base]
        master, pins = new_cells[name]
        layout_name = old_registers[base][0] if base in old_registers else name
        lines.append(f"eco_data {{{layout_name}}} {{{' '.join(net_ref(pins['D']))}}}")
        lines.append(f"eco_clock {{{layout_name}}} {{{' '.join(net_ref(pins['CLK']))}}}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    masters = defaultdict(int)
    for name in order:
        masters[new_cells[name][0]] += 1
    summary = {
        "registers_changed": [base for base in targets if base in old_registers],
        "registers_added": [base for base in targets if base not in old_registers],
        "cone_cells": len(order),
        "cone_nets": len(net_names),
        "boundary_pins": len(boundary),
        "masters": dict(sorted(masters.items())),
        "source_names": {copied[name]: name for name in order},
    }
    with open(args.json, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"cones: {len(targets)} registers ({len(summary['registers_added'])} new), "
          f"{len(order)} cone cells, {len(net_names)} nets, {len(boundary)} boundary pins")


if __name__ == "__main__":
    main()
