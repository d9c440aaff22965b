#!/usr/bin/env python3
"""Standard-cell power of a routed netlist by unit and by group, from a per-instance power table."""

import argparse
import csv
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
GROUPS = ["clock tree", "gated flops", "ungated flops", "combinational", "leakage"]


class InputError(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def is_flop(cell):
    return cell.startswith(("DFF", "SDF"))


def is_gate(cell):
    return cell.startswith("ICG")


def is_macro(cell):
    return cell.startswith("fakeram")


def is_repeater(cell):
    return cell.startswith(("BUF", "INV", "HB"))


def read_netlist(path):
    """Cell and pin nets of every instance, and the module's ports."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"netlist {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise InputError(f"netlist {path}: no module header")
    ports = {name.strip() for name in header.group(2).split(",")}
    body = text[header.end():text.rfind("endmodule")]
    instances = {}
    for statement in body.split(";"):
        if not statement.strip() or re.match(r"\s*(input|output|inout|wire|assign)\b", statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise InputError(f"netlist {path}: statement not read: {statement.strip()[:80]}")
        cell, name, connections = match.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(connections + " ")}
        instances[net_name(name)] = (cell, pins)
    if not instances:
        raise InputError(f"netlist {path}: no instances")
    return ports, instances


def clock_sources(ports, instances):
    """For every flop: its clock gate (or None) and its clock port; and the clock tree's instances."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        if is_repeater(cell) and "Y" in pins:
            drivers[pins["Y"]] = name
        elif is_gate(cell) and "GCLK" in pins:
            drivers[pins["GCLK"]] = name

    tree = set()
    memo = {}

    def trace(net, path):
        """Clock gate nearest the sink and the clock port, walking back through repeaters."""
        if net in memo:
            return memo[net]
        if net in ports:
            result = (None, net)
        elif net not in drivers:
            raise InputError(f"clock net {net} is driven by neither a port, a repeater nor a clock gate")
        else:
            driver = drivers[net]
            if driver in path:
                raise InputError(f"clock loop through {driver}")
            cell, pins = instances[driver]
            tree.add(driver)
            if is_gate(cell):
                _, root = trace(pins["CLK"], path | {driver})
                result = (driver, root)
            else:
                result = trace(pins["A"], path | {driver})
        memo[net] = result
        return result

    flops = {}
    for name, (cell, pins) in instances.items():
        if is_flop(cell):
            if "CLK" not in pins:
                raise InputError(f"flop {name} has no clock pin")
            flops[name] = trace(pins["CLK"], frozenset())
        elif is_gate(cell):
            trace(pins["CLK"], frozenset())
        elif is_macro(cell) and "clk" in pins:
            trace(pins["clk"], frozenset())
    return flops, tree, drivers


def tree_sinks(instances, flops, drivers):
    """For every clock tree instance, the flops and macros below it, counted by unit and kind."""
    sinks = defaultdict(lambda: defaultdict(int))
    for name, (cell, pins) in instances.items():
        if name in flops:
            key = (unit_of(name), "gated flops" if flops[name][0] else "ungated flops")
            net = pins["CLK"]
        elif is_macro(cell) and "clk" in pins:
            key = (unit_of(name), "macros")
            net = pins["clk"]
        else:
            continue
        while net in drivers:
            driver = drivers[net]
            sinks[driver][key] += 1
            driver_cell, driver_pins = instances[driver]
            net = driver_pins["CLK"] if is_gate(driver_cell) else driver_pins["A"]
    return sinks


def gate_label(instance):
    """Clock gate named by its wrapper, without the cell inside it"""
    return instance[:-len("/u_icg")] if instance and instance.endswith("/u_icg") else instance


def unit_of(instance):
    return instance.split("/", 1)[0] if "/" in instance else "top"


def read_power(path):
    rows = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"power table {path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise InputError(f"power table {path}: header {header}, expected {expected}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                raise InputError(f"power table {path} line {number}: {len(row)} fields")
            try:
                internal, switching, leakage, total = (float(value) for value in row[2:])
            except ValueError:
                raise InputError(f"power table {path} line {number}: a figure is not a number")
            rows.append((row[0], row[1], internal, switching, leakage, total))
    if not rows:
        raise InputError(f"power table {path}: no instances")
    return rows


def classify(rows, instances, flops, tree):
    """Power in mW by unit and group, macros apart, and by clock gate."""
    by_unit = defaultdict(lambda: defaultdict(float))
    by_gate = defaultdict(lambda: defaultdict(float))
    macros = defaultdict(float)
    seen = set()
    for name, cell, internal, switching, leakage, total in rows:
        dynamic = (internal + switching) * 1e3
        unit = unit_of(name)
        if name in instances and instances[name][0] != cell:
            raise InputError(f"{name} is {instances[name][0]} in the netlist and {cell} in the power table")
        seen.add(name)
        if is_macro(cell):
            macros[unit] += total * 1e3
            continue
        if name in flops:
            gate, _ = flops[name]
            group = "gated flops" if gate else "ungated flops"
            by_gate[gate_label(gate) or "none"]["flops"] += dynamic
            by_gate[gate_label(gate) or "none"]["count"] += 1
        elif name in tree:
            group = "clock tree"
            if is_gate(cell):
                by_gate[gate_label(name)]["gate"] += dynamic
        elif is_flop(cell) or is_gate(cell) or is_repeater(cell) and name.startswith(("clkbuf", "clkload")):
            raise InputError(f"{name} ({cell}) is missing from the netlist's clock trace")
        else:
            group = "combinational"
        by_unit[unit][group] += dynamic
        by_unit[unit]["leakage"] += leakage * 1e3
    missing = [name for name, (cell, _) in instances.items()
               if (is_flop(cell) or is_gate(cell) or is_macro(cell) or name in tree) and name not in seen]
    if missing:
        raise InputError(f"{len(missing)} sequential or clock tree instances have no power row, first {missing[0]}")
    return by_unit, by_gate, macros


def tree_by_sink(rows, sinks):
    """Each tree cell's internal and switching power, split by the number of sinks of each unit and kind."""
    shares = defaultdict(float)
    for name, cell, internal, switching, leakage, total in rows:
        below = sinks.get(name)
        if not below:
            continue
        count = sum(below.values())
        for key, number in below.items():
            shares[key] += (internal + switching) * 1e3 * number / count
    return shares


def print_tables(by_unit, by_gate, macros, flops, title):
    print(title)
    print()
    heading = f"{'unit':<18}" + "".join(f"{group:>15}" for group in GROUPS) + f"{'total':>12}"
    print("Standard-cell power by unit and group, mW")
    print(heading)
    sums = defaultdict(float)
    order = sorted(by_unit, key=lambda unit: -sum(by_unit[unit][group] for group in GROUPS))
    for unit in order:
        figures = [by_unit[unit][group] for group in GROUPS]
        for group, figure in zip(GROUPS, figures):
            sums[group] += figure
        print(f"{unit:<18}" + "".join(f"{figure:15.3f}" for figure in figures) + f"{sum(figures):12.3f}")
    figures = [sums[group] for group in GROUPS]
    print(f"{'all':<18}" + "".join(f"{figure:15.3f}" for figure in figures) + f"{sum(figures):12.3f}")
    print()

    print("Clock gates: the gate's own power and its flops' power (internal and switching), mW")
    print(f"{'gate':<34}{'flops':>7}{'gate mW':>10}{'flops mW':>10}")
    for gate in sorted(by_gate, key=lambda name: (name == "none", name)):
        row = by_gate[gate]
        print(f"{gate:<34}{int(row['count']):7d}{row['gate']:10.3f}{row['flops']:10.3f}")
    print()

    clocks = defaultdict(int)
    for gate, root in flops.values():
        clocks[(root, "gated" if gate else "ungated")] += 1
    print("Flops by clock: " + ", ".join(f"{root} {kind} {count}" for (root, kind), count in sorted(clocks.items())))
    print(f"Macros, total power apart, mW: " + ", ".join(f"{unit} {figure:.3f}" for unit, figure in sorted(macros.items()))
          + f"; all {sum(macros.values()):.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="per-instance power table (instances.tsv)")
    parser.add_argument("--netlist", required=True, help="routed netlist of the same layout")
    parser.add_argument("--title", default=None)
    arguments = parser.parse_args()
    try:
        ports, instances = read_netlist(arguments.netlist)
        flops, tree, drivers = clock_sources(ports, instances)
        rows = read_power(arguments.power)
        by_unit, by_gate, macros = classify(rows, instances, flops, tree)
        by_sink = tree_by_sink(rows, tree_sinks(instances, flops, drivers))
    except InputError as error:
        sys.exit(f"power_groups: FAIL {error}")
    print_tables(by_unit, by_gate, macros, flops, arguments.title or f"Power groups of {arguments.power}")
    print()
    print("Clock tree power shared out by the sinks below each tree cell, mW")
    kinds = ["gated flops", "ungated flops", "macros"]
    print(f"{'unit':<18}" + "".join(f"{kind:>15}" for kind in kinds))
    for unit in sorted({unit for unit, _ in by_sink}):
        print(f"{unit:<18}" + "".join(f"{by_sink.get((unit, kind), 0.0):15.3f}" for kind in kinds))


if __name__ == "__main__":
    main()
