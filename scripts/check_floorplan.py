#!/usr/bin/env python3
"""Hold a placed Phrae-PLP layout and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
REPEATER = re.compile(r"^(BUF|INV|HB)")
SCAN_FLOP = re.compile(r"^SDFH")


def read_settings(path):
    """Evaluate the Tcl settings and return every scalar and list as text."""
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {![array exists $name]} { puts \"$name\\t[set $name]\" }\n"
        "}\n"
    )
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=env, check=True).stdout
    settings = {}
    for line in text.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(value):
    return value.replace("{", " ").replace("}", " ").split()


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_statements(text, section):
    """Statements of one DEF section, each as a list of tokens."""
    match = re.search(rf"^{section}\b.*?;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    components = {}
    for tokens in def_statements(text, "COMPONENTS"):
        name, master = tokens[1], tokens[2]
        status = next((word for word in ("PLACED", "FIXED", "FIRM", "COVER") if word in tokens), None)
        if status is None:
            components[name] = (master, None, None, None)
            continue
        at = tokens.index(status)
        x, y = float(tokens[at + 2]) / units, float(tokens[at + 3]) / units
        components[name] = (master, x, y, tokens[at + 5])

    pins = {}
    for tokens in def_statements(text, "PINS"):
        name = tokens[1]
        layer = tokens[tokens.index("LAYER") + 1] if "LAYER" in tokens else None
        place = next((word for word in ("PLACED", "FIXED") if word in tokens), None)
        if place is None:
            pins[name] = (layer, None, None)
            continue
        at = tokens.index(place)
        pins[name] = (layer, float(tokens[at + 2]) / units, float(tokens[at + 3]) / units)

    rows = []
    for row in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY \d+ STEP (\S+) \S+", text, re.M):
        x, y, count, step = (float(value) for value in row.groups())
        rows.append((x / units, y / units, (x + count * step) / units))

    nets = {}
    wire_layers = {}
    for tokens in def_statements(text, "NETS"):
        members = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            members.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        nets[tokens[1]] = members
        wire_layers[tokens[1]] = set(re.findall(r"\b(M\d+)\b", " ".join(tokens[index:])))
    return die, components, pins, rows, nets, wire_layers


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, what):
        print(("PASS  " if ok else "FAIL  ") + what)
        if not ok:
            self.failures += 1

    def note(self, what):
        print("NOTE  " + what)


def bank_numbers(components, settings):
    parity, log = {}, {}
    for name, (master, *_rest) in components.items():
        if master == settings["parity_master"]:
            match = re.search(settings["parity_bank_pattern"], name)
            if match:
                parity[int(match.group(1)) + (4 if match.group(2) == "high" else 0)] = name
        elif master == settings["log_master"]:
            match = re.search(settings["log_bank_pattern"], name)
            if match:
                log[int(match.group(1))] = name
    return parity, log


def check_macros(report, settings, components, sizes, core):
    parity, log = bank_numbers(components, settings)
    report.check(sorted(parity) == list(range(8)) and sorted(log) == list(range(4)),
                 f"macros: 8 parity and 4 log banks found ({len(parity)} and {len(log)})")
    grid_x, grid_y = float(settings["macro_grid_x"]), float(settings["macro_grid_y"])
    channel_min = float(settings["channel_min"])
    boxes = {}
    for name in list(parity.values()) + list(log.values()):
        master, x, y, orient = components[name]
        if x is None:
            report.check(False, f"macro {name} is placed")
            continue
        width, height = sizes[master]
        boxes[name] = (x, y, x + width, y + height, orient)
        on_grid = abs(x / grid_x - round(x / grid_x)) < 1e-3 and abs(y / grid_y - round(y / grid_y)) < 1e-3
        inside = x >= core[0] - 1e-6 and y >= core[1] - 1e-6 and x + width <= core[2] + 1e-6 and y + height <= core[3] + 1e-6
        report.check(on_grid and inside, f"macro {name} inside the core on the {grid_x} x {grid_y} um grid")

    def facing(west, east, what):
        if west not in boxes or east not in boxes:
            return
        west_box, east_box = boxes[west], boxes[east]
        report.check(west_box[4] == "FN" and east_box[4] == "N",
                     f"{what}: west bank mirrored (MY), east bank R0 ({west_box[4]}, {east_box[4]})")
        gap = east_box[0] - west_box[2]
        report.check(gap >= channel_min, f"{what}: channel {gap:.2f} um, at least {channel_min} um")

    for pair in range(4):
        if pair in parity and pair + 4 in parity:
            facing(parity[pair + 4], parity[pair], f"parity pair {pair}")
            flush = all(abs(boxes[parity[bank]][1] - core[1]) < 1e-6 for bank in (pair, pair + 4) if parity[bank] in boxes)
            report.check(flush, f"parity pair {pair} flush with the south edge of the core")
    for lower, upper in ((0, 1), (2, 3)):
        if lower in log and upper in log:
            facing(log[lower], log[upper], f"log banks {lower} and {upper}")
    if all(bank in log and log[bank] in boxes for bank in range(4)):
        stacked = boxes[log[2]][1] >= boxes[log[0]][3] and boxes[log[3]][1] >= boxes[log[1]][3]
        report.check(stacked and abs(boxes[log[0]][1] - core[1]) < 1e-6,
                     "log banks 2 and 3 stacked on 0 and 1, flush with the south edge")
        eastmost = max(box[2] for box in boxes.values())
        report.check(eastmost == boxes[log[1]][2], "log banks nearest the east")
    return boxes


def check_keepouts(report, settings, components, sizes, rows, boxes, legal):
    halo = float(settings["macro_halo"])
    row_height = sizes.get(settings["tap_master"], (0.0, 0.27))[1]
    reach = halo - 1e-6
    near = [(x, y) for x, y, right in rows for left, bottom, edge, top, _o in boxes.values()
            if x < edge + reach and right > left - reach and y < top + reach and y + row_height > bottom - reach]
    report.check(not near, f"keep-outs: no row within {halo} um of a macro ({len(near)} found)")
    if not legal:
        report.note("cells not judged against the keep-outs: global placement is not yet legal")
        return
    tap = settings["tap_master"]
    intruders = []
    for name, (master, x, y, _orient) in components.items():
        if x is None or name in boxes or master == tap:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        for macro, (left, bottom, right, top, _o) in boxes.items():
            if x < right + reach and x + width > left - reach and y < top + reach and y + height > bottom - reach:
                intruders.append((name, macro))
                break
    report.check(not intruders, f"keep-outs: no cell within {halo} um of a macro ({len(intruders)} found)")
    for name, macro in intruders[:10]:
        print(f"      {name} beside {macro}")


def check_utilization(report, settings, components, sizes, core):
    area = 0.0
    for master, x, _y, _orient in components.values():
        if master in sizes and not master.startswith(("FILLER", "DECAP")):
            width, height = sizes[master]
            area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    target = float(settings["utilization_target"])
    tolerance = float(settings["utilization_tolerance"])
    report.check(abs(utilization - target) <= tolerance,
                 f"utilization {100 * utilization:.1f}%, target {100 * target:.0f}% within {100 * tolerance:.0f} points")


def check_vt(report, settings, components, boxes):
    standard = [master for name, (master, *_r) in components.items()
                if name not in boxes and master.endswith(("_L", "_SL", "_R")) and not master.startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for master in standard if master.endswith("_SL"))
    share = slvt / len(standard) if standard else 0.0
    limit = float(settings["slvt_share_max"])
    report.check(bool(standard) and share <= limit, f"SLVT share {100 * share:.1f}% of {len(standard)} cells, at most {100 * limit:.0f}%")


def edge_of(x, y, die, depth):
    if x is None:
        return None
    if x <= die[0] + depth:
        return "west"
    if x >= die[2] - depth:
        return "east"
    if y >= die[3] - depth:
        return "north"
    if y <= die[1] + depth:
        return "south"
    return "inside"


def expand_order(path):
    names = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", line)
        if match:
            names += [f"{match.group(1)}[{bit}]" for bit in range(int(match.group(2)), int(match.group(3)) + 1)]
        else:
            names.append(line)
    return names


def check_pins(report, settings, pins, die, order_path):
    depth = float(settings["pin_depth"])
    wanted = {"west": ("wb_", "delta_"), "east": ("eg", "cp")}
    layers = {
        "west": set(tcl_list(settings["west_pin_layers"])),
        "east": set(tcl_list(settings["east_pin_layers"])),
        "north": set(tcl_list(settings["north_pin_layers"])),
    }
    counts = defaultdict(int)
    misplaced = []
    for name, (layer, x, y) in pins.items():
        plain = name.replace("\\", "")
        side = next((edge for edge, prefixes in wanted.items() if plain.startswith(prefixes)), "north")
        found = edge_of(x, y, die, depth)
        counts[found] += 1
        if found != side or layer not in layers[side]:
            misplaced.append(f"{plain} on {found} edge, {layer}")
    report.check(not misplaced, f"pins on their edges and layers (west {counts['west']}, east {counts['east']}, north {counts['north']})")
    for line in misplaced[:10]:
        print("      " + line)

    order = expand_order(order_path)
    plain_pins = {name.replace("\\", ""): value for name, value in pins.items()}
    heights = [plain_pins[name][2] for name in order if name in plain_pins and plain_pins[name][2] is not None]
    report.check(len(heights) == len(order) and all(a < b for a, b in zip(heights, heights[1:])),
                 f"east pins follow the written order from south to north ({len(order)} listed)")


def check_layers(report, settings, pins, wire_layers):
    top = max(int(layer[1:]) for layer in re.findall(r"M\d+", settings["signal_layers"]))
    report.check(top <= 7, f"signal routing layers {settings['signal_layers']}, within M1 to M7")
    high_pins = [name for name, (layer, *_r) in pins.items() if layer and int(layer[1:]) > 7]
    high_nets = [name for name, layers in wire_layers.items() if any(int(layer[1:]) > 7 for layer in layers)]
    report.check(not high_pins and not high_nets, "no signal pin or wire above M7")


def trace_chains(report, settings, components, members_of):
    net_of = {}
    for net, members in members_of.items():
        for member in members:
            net_of[member] = net

    def loads(net, seen=None):
        """Scan inputs and ports reached from a net through repeaters."""
        found = []
        for inst, pin in members_of.get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin))
                continue
            master = components.get(inst, ("",))[0]
            if REPEATER.match(master) and pin == "A":
                out = net_of.get((inst, "Y"))
                if out:
                    found += loads(out)
            elif pin == "SI":
                found.append((inst, pin))
        return found

    def clock_port(inst):
        net = net_of.get((inst, "CLK"))
        for _step in range(64):
            if net is None:
                return None
            port = next((pin for owner, pin in members_of.get(net, []) if owner == "PIN"), None)
            if port:
                return port.replace("\\", "")
            driver = next(((owner, pin) for owner, pin in members_of.get(net, [])
                           if owner != "PIN" and pin in OUTPUT_PINS), None)
            if driver is None:
                return None
            master = components[driver[0]][0]
            net = net_of.get((driver[0], "CLK" if master.startswith("ICG") else "A"))
        return None

    chain_count = int(settings["scan_chains"])
    scan_flops = {name for name, (master, *_r) in components.items() if SCAN_FLOP.match(master)}
    in_chain = defaultdict(int)
    lengths = {}
    for chain in range(chain_count):
        start = next((net for net, members in members_of.items() if ("PIN", f"scan_in\\[{chain}\\]") in members or ("PIN", f"scan_in[{chain}]") in members), None)
        flops = []
        net = start
        ended = False
        while net is not None and len(flops) <= len(scan_flops):
            reached = loads(net)
            ports = [pin.replace("\\", "") for owner, pin in reached if owner == "PIN"]
            if f"scan_out[{chain}]" in ports:
                ended = True
                break
            nexts = [owner for owner, pin in reached if owner != "PIN"]
            if len(nexts) != 1:
                break
            flops.append(nexts[0])
            net = net_of.get((nexts[0], "QN"))
        lengths[chain] = len(flops)
        for flop in flops:
            in_chain[flop] += 1
        report.check(ended, f"chain {chain}: scan_in[{chain}] reaches scan_out[{chain}] through {len(flops)} flops")
        wanted = "pclk" if chain == chain_count - 1 else "clk"
        clocks = {clock_port(flop) for flop in flops}
        report.check(clocks == {wanted}, f"chain {chain}: every flop on {wanted} ({', '.join(sorted(str(c) for c in clocks))})")
        if flops:
            # plp_sync calls its first stage meta
            report.check("meta" not in flops[-1], f"chain {chain}: does not end on a synchroniser's first stage")
    missing = [flop for flop in scan_flops if in_chain[flop] != 1]
    report.check(not missing, f"every scan flop in exactly one chain ({len(scan_flops)} flops, {len(missing)} not)")
    core = [lengths[chain] for chain in range(chain_count - 1)]
    if core and max(core):
        spread = (max(core) - min(core)) / max(core)
        limit = float(settings["chain_imbalance_max"])
        report.check(spread <= limit, f"clk chains balanced: {min(core)} to {max(core)} flops, spread {100 * spread:.1f}% of at most {100 * limit:.0f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed layout")
    parser.add_argument("--settings", default=ROOT / "flow/settings.tcl")
    parser.add_argument("--east-order", default=ROOT / "flow/pins/east_order.txt")
    parser.add_argument("--no-scan", action="store_true", help="layout from before the chains are stitched")
    parser.add_argument("--global", dest="global_only", action="store_true", help="global placement, not yet legal")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = tcl_list(settings["cell_lefs"]) + tcl_list(settings["macro_lefs"])
    sizes = read_lef_sizes(lefs)
    die, components, pins, rows, nets, wire_layers = read_def(args.def_path)
    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)

    report = Report()
    boxes = check_macros(report, settings, components, sizes, core)
    check_keepouts(report, settings, components, sizes, rows, boxes, not args.global_only)
    check_utilization(report, settings, components, sizes, core)
    check_vt(report, settings, components, boxes)
    check_pins(report, settings, pins, die, args.east_order)
    check_layers(report, settings, pins, wire_layers)
    if args.no_scan:
        report.note("scan chains not judged: this layout is from before the stitch")
    else:
        trace_chains(report, settings, components, nets)

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
