#!/usr/bin/env python3
"""Standard-cell area by class at each stage of a Phrae-PLP layout."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import count_cells  # noqa: E402

UNITS = {
    "u_scheduler": "scheduler", "u_egress": "egress", "u_parity": "parity",
    "u_delta_log": "delta log", "u_ingress": "ingress", "u_stream": "stream",
    "u_apb_regs": "APB and crossings", "u_cdc": "APB and crossings",
}
SYNTH_UNITS = {
    "plp_scheduler": "scheduler", "plp_egress": "egress", "plp_parity": "parity",
    "plp_delta_log": "delta log", "plp_ingress": "ingress", "plp_stream": "stream",
    "plp_apb_regs+plp_cdc": "APB and crossings", "wrappers": "wrappers", "top": "top",
}
CLASSES = [
    "logic", "flops", "scan flops", "clock gates", "tie cells", "taps", "spares",
    "tree buffers", "port buffers", "setup buffers", "resizing", "hold buffers",
]
HOLD_KINDS = ["scan hop", "port input", "SRAM output", "SRAM input", "functional path", "mixed"]
TREE = re.compile(r"(^|/)(clkbuf_|clkload|sram_clock_tap|sync_clock_tap|cts_)")
PORT_BUFFER = re.compile(r"^(input\d+|output\d+|\w+_buffer)$")
HOLD = re.compile(r"(^|/)hold\d+$")
SETUP = re.compile(r"(^|/)(rebuffer|split|load_slew|remap|wire|max_length|fanout|gate_clone|clone)\d*")
FILL = re.compile(r"^(FILLER|FILL|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
NET_START = re.compile(r"^\s*-\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
LEF_MACRO = re.compile(r"^MACRO\s+(\S+)")
LEF_SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")
LEF_CLASS = re.compile(r"^\s*CLASS\s+(\S+)")


def read_lefs(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                found = LEF_MACRO.match(line)
                if found:
                    name = found.group(1)
                    continue
                if name is None:
                    continue
                found = LEF_CLASS.match(line)
                if found and found.group(1) == "BLOCK":
                    blocks.add(name)
                found = LEF_SIZE.match(line)
                if found:
                    sizes[name] = float(found.group(1)) * float(found.group(2))
    return sizes, blocks


def unescape(name):
    return name.replace("\\", "")


def read_def(path, want_nets):
    """Components, core rows' area and, when asked, the nets' connections."""
    components = {}
    nets = {}
    rows = []
    units = 1000.0
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("ROW "):
                rows.append(stripped.split())
            elif stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("END COMPONENTS"):
                section = None
            elif stripped.startswith("NETS ") and want_nets:
                section = "nets"
            elif stripped.startswith("END NETS"):
                section = None
            elif section == "components":
                found = COMPONENT.match(line)
                if found:
                    components[unescape(found.group(1))] = found.group(2)
            elif section == "nets":
                found = NET_START.match(line)
                if found:
                    net = unescape(found.group(1))
                    nets[net] = []
                # Connections come before the first keyword; routes follow it
                if net is not None:
                    head = line.split("+", 1)[0]
                    for inst, pin in CONNECTION.findall(head):
                        nets[net].append((unescape(inst), pin))
                    if "+" in line:
                        net = None
                if stripped.endswith(";"):
                    net = None
    return components, nets, rows, units


def core_area(rows, units, sizes):
    """Bounding box of the rows, the core the utilization is taken over."""
    left = bottom = float("inf")
    right = top = float("-inf")
    for row in rows:
        site, x, y = row[2], float(row[3]), float(row[4])
        count_x, count_y = int(row[7]), int(row[9])
        step_x, step_y = float(row[11]), float(row[12])
        site_width = step_x if step_x else 54.0
        site_height = 270.0
        left = min(left, x)
        bottom = min(bottom, y)
        right = max(right, x + max(count_x - 1, 0) * step_x + site_width)
        top = max(top, y + max(count_y - 1, 0) * step_y + site_height)
    return (right - left) * (top - bottom) / units / units


def classify(name, master, blocks):
    if master in blocks:
        return "macro"
    if FILL.match(master):
        return "fill"
    if master.startswith("TAPCELL"):
        return "taps"
    if name.startswith("spare_"):
        return "spares"
    if TREE.search(name):
        return "tree buffers"
    if PORT_BUFFER.match(name):
        return "port buffers"
    if HOLD.search(name):
        return "hold buffers"
    if SETUP.search(name):
        return "setup buffers"
    if master.startswith("TIE"):
        return "tie cells"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith("SDF"):
        return "scan flops"
    if master.startswith(("DFF", "DHL", "DLL")):
        return "flops"
    return "logic"


def unit_of(name):
    first = name.split("/", 1)[0]
    return UNITS.get(first, "top")


def hold_kinds(components, nets, blocks, hold_names):
    """The endpoint class each hold buffer serves, from its chain's driver and loads."""
    driver_of = {}
    loads_of = {}
    net_of_output = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            master = components.get(inst, "")
            if is_output(master, pin, blocks):
                driver_of[net] = (inst, pin)
                net_of_output[inst] = net
        loads_of[net] = [(inst, pin) for inst, pin in pins
                         if inst == "PIN" or not is_output(components.get(inst, ""), pin, blocks)]
        if any(inst == "PIN" for inst, _ in pins) and net not in driver_of:
            driver_of[net] = ("PIN", "")
    input_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in hold_names and pin == "A":
                input_net[inst] = net

    def source(inst, depth=0):
        net = input_net.get(inst)
        if net is None or depth > 64:
            return "logic"
        driver, pin = driver_of.get(net, ("?", ""))
        if driver == "PIN" or PORT_BUFFER.match(driver):
            return "port"
        if driver in hold_names or SETUP.search(driver) and components.get(driver, "").startswith(("BUF", "HB")):
            if driver in input_net:
                return source(driver, depth + 1)
        if components.get(driver) in blocks:
            return "sram"
        return "logic"

    def sinks(inst, depth=0):
        found = []
        net = net_of_output.get(inst)
        if net is None or depth > 64:
            return found
        for load, pin in loads_of.get(net, []):
            if load in hold_names and depth < 64:
                found.extend(sinks(load, depth + 1))
            else:
                found.append((load, pin))
        return found

    kinds = {}
    for inst in hold_names:
        ends = sinks(inst)
        start = source(inst)
        labels = set()
        for load, pin in ends:
            master = components.get(load, "")
            if master.startswith("SDF") and pin == "SI":
                labels.add("scan hop")
            elif master in blocks:
                labels.add("SRAM input")
            elif start == "port":
                labels.add("port input")
            elif start == "sram":
                labels.add("SRAM output")
            else:
                labels.add("functional path")
        kinds[inst] = labels.pop() if len(labels) == 1 else "mixed"
    return kinds


OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def is_output(master, pin, blocks):
    if master in blocks:
        return pin.startswith("rd_out")
    return pin in OUTPUT_PINS


def synthesis_table(netlist, sizes):
    modules = count_cells.read_netlist(netlist)
    cells, macros = count_cells.count_hierarchical(modules, "phrae_plp")
    table = {}
    for unit, masters in cells.items():
        label = SYNTH_UNITS.get(unit, unit)
        entry = table.setdefault(label, {"logic": [0, 0.0], "flops": [0, 0.0], "clock gates": [0, 0.0]})
        for master, count in masters.items():
            kind = "flops" if master.startswith(("DFF", "SDF")) else (
                "clock gates" if master.startswith("ICG") else "logic")
            entry[kind][0] += count
            entry[kind][1] += count * sizes[master]
    return table


def stage_table(path, sizes, blocks, previous, want_hold):
    components, nets, rows, units = read_def(path, want_hold)
    core = core_area(rows, units, sizes)
    classes = defaultdict(lambda: [0, 0.0])
    units_area = defaultdict(float)
    for name, master in components.items():
        kind = classify(name, master, blocks)
        if kind == "fill":
            continue
        area = sizes[master]
        classes[kind][0] += 1
        classes[kind][1] += area
        if kind in ("logic", "flops", "scan flops", "clock gates"):
            units_area[unit_of(name)] += area
    resized = [0, 0.0]
    if previous is not None:
        for name, master in components.items():
            before = previous.get(name)
            if before is not None and before != master and not FILL.match(master):
                resized[0] += 1
                resized[1] += sizes[master] - sizes[before]
    classes["resizing"] = resized
    hold = {}
    if want_hold:
        hold_names = {name for name, master in components.items()
                      if classify(name, master, blocks) == "hold buffers"}
        kinds = hold_kinds(components, nets, blocks, hold_names)
        for inst, kind in kinds.items():
            entry = hold.setdefault(kind, [0, 0.0])
            entry[0] += 1
            entry[1] += sizes[components[inst]]
    macro_area = classes["macro"][1]
    taps = classes["taps"][1]
    standard = sum(area for kind, (_, area) in classes.items()
                   if kind not in ("macro", "taps", "resizing"))
    return components, {
        "core_um2": core,
        "classes": {kind: list(value) for kind, value in classes.items()},
        "units_um2": dict(units_area),
        "hold_kinds": hold,
        "cell_area_um2": standard,
        "taps_um2": taps,
        "macros_um2": macro_area,
        "utilization_pct": 100.0 * (standard + taps + macro_area) / core,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", help="synthesis netlist, for the area by unit")
    parser.add_argument("--stage", nargs="+", default=[], metavar="NAME=DEF",
                        help="stage DEFs in flow order")
    parser.add_argument("--hold", nargs="*", default=[], metavar="NAME",
                        help="stages whose hold buffers are traced to their endpoints")
    parser.add_argument("--json", help="write the figures here")
    parser.add_argument("--table", action="store_true", help="print one table, classes by stage")
    parser.add_argument("--quiet", action="store_true", help="leave out the lists by stage")
    args = parser.parse_args()

    sizes, blocks = read_lefs(args.lef)
    report = {"stages": {}}
    if args.netlist:
        report["synthesis"] = synthesis_table(args.netlist, sizes)
        print("synthesis by unit (cells, um2)")
        for unit, entry in report["synthesis"].items():
            print(f"  {unit:20} logic {entry['logic'][0]:6d} {entry['logic'][1]:9.1f}"
                  f"  flops {entry['flops'][0]:6d} {entry['flops'][1]:9.1f}"
                  f"  gates {entry['clock gates'][0]:3d} {entry['clock gates'][1]:6.1f}")
    previous = None
    for item in args.stage:
        name, path = item.split("=", 1)
        components, table = stage_table(path, sizes, blocks, previous, name in args.hold)
        missing = [master for master in set(components.values()) if master not in sizes]
        if missing:
            sys.exit(f"{path}: no LEF size for {', '.join(sorted(missing))}")
        previous = components
        report["stages"][name] = table
        if args.quiet:
            continue
        print(f"{name}: core {table['core_um2']:.1f} um2, cells and spares {table['cell_area_um2']:.2f} um2,"
              f" utilization {table['utilization_pct']:.3f}%")
        for kind in CLASSES:
            count, area = table["classes"].get(kind, [0, 0.0])
            print(f"  {kind:16} {count:7d} {area:9.2f}")
        for kind in HOLD_KINDS:
            if kind in table["hold_kinds"]:
                count, area = table["hold_kinds"][kind]
                print(f"  hold for {kind:20} {count:6d} {area:8.2f}")
    if args.table:
        print_table(report)
    if args.json:
        with open(args.json, "w") as output:
            json.dump(report, output, indent=1)
    return 0


def print_table(report):
    """Classes down, stages across: area in um2 with the cell count below."""
    stages = list(report["stages"])
    width = max(10, *(len(name) + 1 for name in stages))
    print(f"{'class':22}" + "".join(f"{name:>{width}}" for name in stages))
    rows = [kind for kind in CLASSES if any(report["stages"][name]["classes"].get(kind, [0, 0.0])[0]
                                           for name in stages)]
    for kind in rows:
        areas = [report["stages"][name]["classes"].get(kind, [0, 0.0]) for name in stages]
        print(f"{kind:22}" + "".join(f"{area:{width}.1f}" for _, area in areas))
        print(f"{'':22}" + "".join(f"{f'({count})':>{width}}" for count, _ in areas))
    for kind in HOLD_KINDS:
        areas = [report["stages"][name]["hold_kinds"].get(kind) for name in stages]
        if any(areas):
            print(f"{'hold: ' + kind:22}" + "".join(
                f"{area[1]:{width}.1f}" if area else f"{'':>{width}}" for area in areas))
            print(f"{'':22}" + "".join(
                f"{f'({area[0]})':>{width}}" if area else f"{'':>{width}}" for area in areas))
    print(f"{'cells and spares':22}" + "".join(
        f"{report['stages'][name]['cell_area_um2']:{width}.1f}" for name in stages))
    print(f"{'utilization %':22}" + "".join(
        f"{report['stages'][name]['utilization_pct']:{width}.2f}" for name in stages))


if __name__ == "__main__":
    sys.exit(main())
