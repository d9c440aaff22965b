#!/usr/bin/env python3
"""Standard cells per unit and threshold-voltage share of a Phrae-PLP netlist."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

UNITS = {
    "plp_scheduler": "plp_scheduler",
    "plp_egress": "plp_egress",
    "plp_parity": "plp_parity",
    "plp_delta_log": "plp_delta_log",
    "plp_ingress": "plp_ingress",
    "plp_stream": "plp_stream",
    "plp_apb_regs": "plp_apb_regs+plp_cdc",
    "plp_cdc": "plp_apb_regs+plp_cdc",
}
WRAPPERS = {"plp_sram_256x128", "plp_sram_256x64", "plp_clock_gate", "plp_sync", "plp_reset_sync"}
ORDER = ["plp_scheduler", "plp_egress", "plp_parity", "plp_delta_log", "plp_ingress",
         "plp_stream", "plp_apb_regs+plp_cdc", "wrappers", "top"]
VT_SUFFIX = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "logic"}

CELL = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[\w$]+)")


def base_module(name):
    """Strip the suffixes that synthesis gives to variants of one module."""
    name = name.lstrip("\\")
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"__[0-9a-f]{6,}$", "", name)


def read_netlist(path):
    modules = defaultdict(list)
    current = None
    with open(path) as netlist:
        for line in netlist:
            if line.lstrip().startswith("//"):
                continue
            found = MODULE.match(line)
            if found:
                current = found.group(1).lstrip("\\")
                modules[current]
                continue
            if current is None:
                continue
            if line.strip().startswith("endmodule"):
                current = None
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                modules[current].append((found.group(1), found.group(2).lstrip("\\")))
    return modules


def unit_of(module):
    base = base_module(module)
    if base in UNITS:
        return UNITS[base]
    if base in WRAPPERS:
        return "wrappers"
    return None


def count_hierarchical(modules, top):
    """Walk the hierarchy; each cell goes to the innermost unit or wrapper above it."""
    cells = defaultdict(Counter)
    macros = Counter()

    def walk(module, unit):
        for master, _ in modules[module]:
            if master in modules:
                walk(master, unit_of(master) or unit)
            elif CELL.search(master):
                cells[unit][master] += 1
            else:
                macros[master] += 1

    walk(top, "top")
    return cells, macros


def top_instances(rtl_top):
    """Instance name to module of the RTL top, for a flat netlist."""
    with open(rtl_top) as source:
        text = source.read()
    pattern = re.compile(r"\b(plp_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(")
    return {instance: module for module, instance in pattern.findall(text)}


def count_flat(modules, top, rtl_top):
    """Group the cells of a flat netlist by the first part of their names."""
    owners = top_instances(rtl_top)
    cells = defaultdict(Counter)
    macros = Counter()
    for master, name in modules[top]:
        if not CELL.search(master):
            macros[master] += 1
            continue
        first = re.split(r"[./]", name, maxsplit=1)[0]
        unit = unit_of(owners[first]) if first in owners else None
        cells[unit or "top"][master] += 1
    return cells, macros


def vt_of(master):
    return VT_SUFFIX[CELL.search(master).group(1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="phrae_plp")
    parser.add_argument("--rtl-top", default="rtl/phrae_plp.sv",
                        help="RTL top, to name the units of a flat netlist")
    parser.add_argument("--json", help="also write the counts here")
    parser.add_argument("--slvt-max", type=float, default=32.0,
                        help="largest SLVT share in percent; exit 1 above it")
    args = parser.parse_args()

    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"{args.netlist}: no module {args.top}")
    hierarchical = any(master in modules for master, _ in modules[args.top])
    if hierarchical:
        cells, macros = count_hierarchical(modules, args.top)
    else:
        cells, macros = count_flat(modules, args.top, args.rtl_top)

    total = Counter()
    for unit_cells in cells.values():
        total.update(unit_cells)
    all_cells = sum(total.values())
    vt_total = Counter()
    for master, count in total.items():
        vt_total[vt_of(master)] += count

    report = {"netlist": args.netlist, "cells": all_cells, "units": {}, "macros": dict(macros)}
    print(f"{'unit':24} {'cells':>8} {'flops':>7} {'SLVT':>7}")
    for unit in ORDER + sorted(set(cells) - set(ORDER)):
        if unit not in cells:
            continue
        unit_cells = cells[unit]
        count = sum(unit_cells.values())
        flops = sum(n for master, n in unit_cells.items() if master.startswith(("DFF", "SDF")))
        slvt = sum(n for master, n in unit_cells.items() if vt_of(master) == "SLVT")
        print(f"{unit:24} {count:8d} {flops:7d} {100.0 * slvt / count:6.1f}%")
        report["units"][unit] = {"cells": count, "flops": flops, "slvt": slvt}
    print(f"{'total':24} {all_cells:8d}")
    for master, count in sorted(macros.items()):
        print(f"macro {master}: {count}")

    shares = {vt: 100.0 * count / all_cells for vt, count in vt_total.items()}
    print("Vt share: " + ", ".join(f"{vt} {share:.1f}%" for vt, share in sorted(shares.items())))
    report["vt_share_pct"] = shares
    if args.json:
        with open(args.json, "w") as output:
            json.dump(report, output, indent=2)
    if shares.get("SLVT", 0.0) > args.slvt_max:
        print(f"SLVT share over {args.slvt_max}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
