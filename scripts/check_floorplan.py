#!/usr/bin/env python3
"""Hold a placed Phrae-PLP layout and the flow settings to the floorplan, spare-cell and scan targets."""

import argparse
import math
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path
from types import SimpleNamespace

import numpy

ROOT = Path(__file__).resolve().parent.parent
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
SCAN_FLOP = re.compile(r"^SDFH")
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z]+)(\d+)$")
INVERTER = re.compile(r"^(INV|CKINV)")


def read_settings(path):
    """Evaluate the Tcl settings and return every scalar and list as text."""
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {![array exists $name]} { puts \"$name\\t[string map {\\n { }} [set $name]]\" }\n"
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


def read_lef(paths):
    """Size, class and signal pins (direction, use) of every LEF macro."""
    cells = {}
    for path in paths:
        cell = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if line.startswith("MACRO "):
                cell = {"size": (0.0, 0.0), "class": None, "pins": {}}
                cells[words[1]] = cell
                pin = None
            elif cell is None:
                continue
            elif words[0] == "SIZE" and len(words) >= 4:
                cell["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None and cell["class"] is None:
                cell["class"] = words[1]
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                cell["pins"][pin] = [None, "SIGNAL"]
            elif pin and words[0] == "DIRECTION":
                cell["pins"][pin][0] = words[1]
            elif pin and words[0] == "USE":
                cell["pins"][pin][1] = words[1]
            elif pin and words[:2] == ["END", pin]:
                pin = None
    return cells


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
    statuses = {}
    for tokens in def_statements(text, "COMPONENTS"):
        name, master = tokens[1], tokens[2]
        status = next((word for word in ("PLACED", "FIXED", "FIRM", "COVER") if word in tokens), None)
        statuses[name] = status
        if status is None:
            components[name] = (master, None, None, None)
            continue
        at = tokens.index(status)
        x, y = float(tokens[at + 2]) / units, float(tokens[at + 3]) / units
        components[name] = (master, x, y, tokens[at + 5])

    pins = {}
    inputs = set()
    for tokens in def_statements(text, "PINS"):
        name = tokens[1]
        if "DIRECTION" in tokens and tokens[tokens.index("DIRECTION") + 1] == "INPUT":
            inputs.add(name)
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
    return SimpleNamespace(units=units, die=die, components=components, statuses=statuses, pins=pins,
                           inputs=inputs, rows=rows, nets=nets, wire_layers=wire_layers)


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
    area = spare_area = 0.0
    for name, (master, *_rest) in components.items():
        if master in sizes and not master.startswith(("FILLER", "DECAP")):
            width, height = sizes[master]
            area += width * height
            if SPARE_NAME.match(name):
                spare_area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    highest = float(settings["utilization_max"])
    lowest = float(settings["utilization_min"])
    report.check(lowest <= utilization <= highest,
                 f"utilization {100 * utilization:.2f}%, at most {100 * highest:.2f}% and at least {100 * lowest:.2f}%")
    report.note(f"utilization of cells, taps and macros over the core: {100 * utilization:.4f}% with the spares, "
                f"{100 * (area - spare_area) / core_area:.2f}% without ({spare_area:.1f} um2 of spares)")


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
    chain_of = {}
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
            chain_of[flop] = chain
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
    return chain_of


def tcl_round(value):
    return int(math.floor(value + 0.5))


def spare_grid(settings, components, lef, core, units):
    """Cluster points by the spare stage's rule: the band above the macros and
    every column beside or between them, each cut into cells of about one pitch
    with a cluster at the centre of each. Coordinates are in database units."""
    def dbu(value):
        return tcl_round(value * units)

    halo = dbu(float(settings["macro_halo"]))
    pitch = dbu(float(settings["spare_pitch"]))
    keepouts = []
    for master, x, y, orient in components.values():
        if x is None or lef.get(master, {}).get("class") != "BLOCK":
            continue
        width, height = lef[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        keepouts.append((dbu(x) - halo, dbu(y) - halo, dbu(x) + dbu(width) + halo, dbu(y) + dbu(height) + halo, master))
    if not keepouts:
        return [], [], keepouts
    left, bottom, right, top = (dbu(value) for value in core)

    # Regions
    row_top = max(box[3] for box in keepouts)
    regions = [["north band", left, row_top, right, top]]
    spans = []
    for box in sorted(keepouts, key=lambda box: box[0]):
        if spans and box[0] < spans[-1][1]:
            if box[2] > spans[-1][1]:
                spans[-1][1], spans[-1][3] = box[2], box[4]
        else:
            spans.append([box[0], box[2], box[4], box[4]])
    min_width = dbu(float(settings["channel_min"]) - 2 * float(settings["macro_halo"]))
    channels = 0
    west_master = None
    for x0, x1, east_master, last_master in spans + [[right, right, None, None]]:
        if x0 - left >= min_width:
            if left == dbu(core[0]):
                name = "west strip"
            elif x0 == right:
                name = "east column"
            elif west_master == east_master == settings["log_master"]:
                name = "log channel"
            else:
                channels += 1
                name = f"parity channel {channels}"
            regions.append([name, left, bottom, x0, row_top])
        left = x1
        west_master = last_master

    # Points
    points = []
    for index, (_name, x0, y0, x1, y1) in enumerate(regions):
        across = max(1, tcl_round((x1 - x0) / pitch))
        up = max(1, tcl_round((y1 - y0) / pitch))
        regions[index] += [across, up]
        for j in range(up):
            for i in range(across):
                points.append((index, x0 + tcl_round((i + 0.5) * (x1 - x0) / across),
                               y0 + tcl_round((j + 0.5) * (y1 - y0) / up)))
    return regions, points, keepouts


def spare_mix(settings, pclk):
    """Cell suffix and master of every cell of one cluster."""
    words = tcl_list(settings["spare_kinds"])
    cells = {}
    for at in range(0, len(words), 3):
        master, count, kind = words[at], int(words[at + 1]), words[at + 2]
        for index in range(count):
            if kind == "dff" and index == 1 and pclk:
                cells["pdff0"] = master
            else:
                cells[f"{kind}{index}"] = master
    return cells


def read_used(path):
    names = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            names.append(line)
    return names


class Spares:
    """The spare cells of a layout, by cluster, with the grid they should stand on."""

    def __init__(self, settings, layout, lef, core):
        self.settings = settings
        self.layout = layout
        self.lef = lef
        self.units = layout.units
        self.regions, self.points, self.keepouts = spare_grid(settings, layout.components, lef, core, layout.units)
        box = [tcl_round(float(value) * self.units) for value in tcl_list(settings["spare_pclk_box"])]
        self.pclk = {number for number, (_region, x, y) in enumerate(self.points)
                     if box[0] <= x <= box[2] and box[1] <= y <= box[3]}

        self.clusters = defaultdict(dict)
        self.strays = []
        for name, (master, *_rest) in layout.components.items():
            match = SPARE_NAME.match(name)
            if match:
                self.clusters[int(match.group(1))][name] = master
            elif name.startswith("spare_"):
                self.strays.append(name)
        self.names = {name for cells in self.clusters.values() for name in cells}

        self.net_of = {}
        for net, members in layout.nets.items():
            for member in members:
                self.net_of[member] = net

    def expected(self, number):
        prefix = f"spare_{number:02d}_"
        return {prefix + suffix: master for suffix, master in spare_mix(self.settings, number in self.pclk).items()}

    def cluster_of(self, name):
        return int(SPARE_NAME.match(name).group(1))

    def pins(self, master, direction):
        return [pin for pin, (way, use) in self.lef.get(master, {"pins": {}})["pins"].items()
                if way == direction and use not in ("POWER", "GROUND")]

    def drives(self, owner, pin):
        if owner == "PIN":
            return pin in self.layout.inputs
        master = self.layout.components.get(owner, ("",))[0]
        return self.lef.get(master, {"pins": {}})["pins"].get(pin, [None])[0] == "OUTPUT"

    def drivers(self, net):
        return [member for member in self.layout.nets.get(net, []) if self.drives(*member)]

    def loads(self, net):
        return [member for member in self.layout.nets.get(net, []) if not self.drives(*member)]

    def centre(self, cells):
        """Centre of the box around the placed cells, in database units."""
        boxes = []
        for name in cells:
            master, x, y, _orient = self.layout.components[name]
            if x is None:
                continue
            width, height = self.lef[master]["size"]
            boxes.append((x, y, x + width, y + height))
        if not boxes:
            return None
        return (tcl_round(self.units * (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2),
                tcl_round(self.units * (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2))

    def source(self, net):
        """Port that drives a net through buffers and inverters, with the
        number of inversions on the way, or what stops the walk."""
        inversions = 0
        for _step in range(64):
            if net is None:
                return None, inversions, "no net"
            members = self.layout.nets.get(net, [])
            port = next((pin for owner, pin in members if owner == "PIN"), None)
            if port:
                return port.replace("\\", ""), inversions, None
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, inversions, f"{net} has {len(drivers)} drivers"
            owner = drivers[0][0]
            master = self.layout.components[owner][0]
            if not REPEATER.match(master):
                return None, inversions, f"{owner} ({master})"
            inversions += 1 if INVERTER.match(master) else 0
            net = self.net_of.get((owner, "A"))
        return None, inversions, "no port within 64 cells"

    def functional_loads(self, net):
        """Loads of a flop output other than scan inputs and scan_out ports, seen through repeaters."""
        found = []
        for owner, pin in self.loads(net):
            if owner == "PIN":
                if not pin.replace("\\", "").startswith("scan_out["):
                    found.append(f"port {pin}")
                continue
            master = self.layout.components.get(owner, ("",))[0]
            if REPEATER.match(master) and pin == "A" and not SPARE_NAME.match(owner):
                out = self.net_of.get((owner, "Y"))
                if out:
                    found += self.functional_loads(out)
            elif pin != "SI":
                found.append(f"{owner} {pin}")
        return found


def check_spare_clusters(report, spares):
    settings = spares.settings
    found = sorted(spares.clusters)
    extra = [number for number in found if number >= len(spares.points)]
    missing = [number for number in range(len(spares.points)) if number not in spares.clusters]
    report.check(not extra and not missing and not spares.strays,
                 f"spare clusters: {len(found)} found, {len(spares.points)} expected from the grid")
    if missing:
        print("      missing: " + ", ".join(f"spare_{number:02d}" for number in missing))
    if extra:
        print("      beyond the grid: " + ", ".join(f"spare_{number:02d}" for number in extra))
    if spares.strays:
        print("      not named spare_<cluster>_<kind><index>: " + ", ".join(sorted(spares.strays)[:10]))

    # Mix
    wrong = []
    full = []
    for number in found:
        cells = spares.clusters[number]
        wanted = spares.expected(number)
        absent = sorted(set(wanted) - set(cells))
        added = sorted(set(cells) - set(wanted))
        masters = sorted(name for name in set(cells) & set(wanted) if cells[name] != wanted[name])
        if absent or added or masters:
            wrong.append(f"spare_{number:02d}: missing {' '.join(absent) or 'none'}, extra {' '.join(added) or 'none'}, "
                         f"other master {' '.join(masters) or 'none'}")
        else:
            full.append(number)
    size = len(spare_mix(settings, False))
    report.check(not wrong, f"spare clusters hold the mix of spare_kinds, {size} cells each ({len(full)} full)")
    for line in wrong[:10]:
        print("      " + line)

    counts = defaultdict(lambda: [0, 0.0, set()])
    for cells in spares.clusters.values():
        for name, master in cells.items():
            kind = SPARE_NAME.match(name).group(2)
            width, height = spares.lef.get(master, {"size": (0.0, 0.0)})["size"]
            counts[kind][0] += 1
            counts[kind][1] += width * height
            counts[kind][2].add(master)
    total = sum(entry[0] for entry in counts.values())
    area = sum(entry[1] for entry in counts.values())
    report.note(f"spares: {total} cells, {area:.1f} um2")
    for kind, (count, kind_area, masters) in sorted(counts.items(), key=lambda item: -item[1][1]):
        print(f"      {kind:6s} {count:5d}  {kind_area:6.1f} um2  {' '.join(sorted(masters))}")
    return full


def check_spare_grid(report, spares):
    units = spares.units
    row_height = spares.lef[spares.settings["tap_master"]]["size"][1]
    width = sum(spares.lef[master]["size"][0] for master in spare_mix(spares.settings, False).values())
    across = width / 2
    up = 3 * row_height

    # Spacing by region
    def spacing(extent, count):
        return f"{extent / count / units:.2f} um apart" if count > 1 else f"one across {extent / units:.2f} um"

    for name, x0, y0, x1, y1, columns, rows in spares.regions:
        report.note(f"spare grid, {name} ({x0 / units:.1f} to {x1 / units:.1f} by {y0 / units:.1f} to {y1 / units:.1f} um): "
                    f"{columns} x {rows} clusters, {spacing(x1 - x0, columns)} in x, {spacing(y1 - y0, rows)} in y")

    centres = {}
    off = []
    worst = (0.0, 0.0)
    for number in sorted(spares.clusters):
        if number >= len(spares.points):
            continue
        centre = spares.centre(spares.clusters[number])
        if centre is None:
            off.append(f"spare_{number:02d} is not placed")
            continue
        centres[number] = centre
        _region, x, y = spares.points[number]
        dx, dy = (centre[0] - x) / units, (centre[1] - y) / units
        worst = (max(worst[0], abs(dx)), max(worst[1], abs(dy)))
        if abs(dx) > across or abs(dy) > up:
            off.append(f"spare_{number:02d} centre ({centre[0] / units:.2f}, {centre[1] / units:.2f}) is "
                       f"{dx:+.2f}, {dy:+.2f} um from its point ({x / units:.2f}, {y / units:.2f})")
    # The spare stage centres a cluster on its point in the one to three rows
    # nearest it and steps over taps, so a cluster it placed stays within
    # half a cluster's row length in x and three rows in y
    report.check(not off, f"spare clusters on their grid points within {across:.2f} um in x and {up:.2f} um in y "
                          f"(largest offsets {worst[0]:.2f} and {worst[1]:.2f} um)")
    for line in off[:10]:
        print("      " + line)

    # pclk clusters
    with_pclk = {number for number, cells in spares.clusters.items() if f"spare_{number:02d}_pdff0" in cells}
    named = ", ".join(f"spare_{number:02d}" for number in sorted(spares.pclk)) or "none"
    report.check(with_pclk == spares.pclk,
                 f"pclk spares exactly in the {len(spares.pclk)} clusters whose point lies in spare_pclk_box ({named})")
    if with_pclk != spares.pclk:
        print("      pclk flop outside the box: " + (", ".join(f"spare_{n:02d}" for n in sorted(with_pclk - spares.pclk)) or "none"))
        print("      no pclk flop inside the box: " + (", ".join(f"spare_{n:02d}" for n in sorted(spares.pclk - with_pclk)) or "none"))
    return centres


def check_spare_ties(report, spares, used):
    """Unused spares: combinational inputs and flop D on the cluster's own
    tie-low, outputs open. Returns the spares that break this, with why."""
    components = spares.layout.components
    ties = {}
    for number in spares.clusters:
        ties[number] = spares.net_of.get((f"spare_{number:02d}_tielo0", "L"))

    floating = []
    evidence = defaultdict(list)
    for name in sorted(spares.names):
        master = components[name][0]
        number = spares.cluster_of(name)
        tie = ties[number]
        if master.startswith("TIELO"):
            net = spares.net_of.get((name, "L"))
            if net is None:
                continue
            others = [f"{owner} {pin}" for owner, pin in spares.drivers(net) if owner != name]
            foreign = [f"{owner} {pin}" for owner, pin in spares.loads(net)
                       if owner == "PIN" or not owner.startswith(f"spare_{number:02d}_")]
            if others:
                evidence[name].append(f"its net {net} is also driven by {others[0]}")
            if foreign:
                evidence[name].append(f"L drives {foreign[0]}" + (f" and {len(foreign) - 1} more" if len(foreign) > 1 else ""))
            continue
        if SCAN_FLOP.match(master):
            inputs, outputs = ["D"], []
            net = spares.net_of.get((name, "QN"))
            if net:
                loads = spares.functional_loads(net)
                if loads:
                    evidence[name].append(f"QN drives {loads[0]}")
        elif master.startswith("TIEHI"):
            inputs, outputs = [], spares.pins(master, "OUTPUT")
        else:
            inputs, outputs = spares.pins(master, "INPUT"), spares.pins(master, "OUTPUT")
        for pin in inputs:
            net = spares.net_of.get((name, pin))
            if net is None or not spares.drivers(net):
                floating.append(f"{name} {pin}" + (f" on {net}, which has no driver" if net else ""))
            elif net != tie:
                evidence[name].append(f"{pin} on {net}, not on {tie or 'a tie-low of its cluster'}")
        for pin in outputs:
            net = spares.net_of.get((name, pin))
            loads = spares.loads(net) if net else []
            if loads:
                owner, load_pin = loads[0]
                evidence[name].append(f"{pin} drives {owner} {load_pin}" + (f" and {len(loads) - 1} more" if len(loads) > 1 else ""))

    report.check(not floating, f"spare inputs connected: no combinational input or flop D floating ({len(floating)} found)")
    for line in floating[:10]:
        print("      " + line)

    unlisted = [name for name in sorted(evidence) if name not in used]
    report.check(not unlisted, f"unused spares: inputs and flop D on their own cluster's tie-low, outputs open "
                               f"({len(spares.names - used)} judged, {len(unlisted)} look used)")
    for name in unlisted[:10]:
        print(f"      {name}: " + "; ".join(evidence[name]))
    return evidence


def check_used_list(report, spares, used, evidence, listed_from):
    unknown = sorted(name for name in used if name not in spares.names)
    idle = sorted(name for name in used if name in spares.names and name not in evidence)
    unlisted = sorted(name for name in evidence if name not in used)
    source = f"the used list {listed_from}" if listed_from else "no used list"
    report.check(not unknown and not idle and not unlisted,
                 f"used spares equal {source} ({len(evidence)} used, {len(used)} listed)")
    for name in unknown:
        print(f"      {name}: listed, but no such spare")
    for name in idle:
        print(f"      {name}: listed, but still tied and open as an unused spare")
    for name in unlisted:
        print(f"      {name}: used, but not listed")
    for name in sorted(set(used) & set(evidence)):
        print(f"      {name}: used as listed ({'; '.join(evidence[name])})")


def check_spare_flops(report, spares, chain_of):
    components = spares.layout.components
    chains = int(spares.settings["scan_chains"])
    flops = sorted(name for name in spares.names if SCAN_FLOP.match(components[name][0]))
    clock_faults, enable_faults, chain_faults = [], [], []
    for name in flops:
        clock = "pclk" if SPARE_NAME.match(name).group(2) == "pdff" else "clk"
        port, inversions, stop = spares.source(spares.net_of.get((name, "CLK")))
        if port != clock or inversions % 2:
            clock_faults.append(f"{name} CLK reaches {port or 'no port'} through {inversions} inversions"
                                + (f", stopped at {stop}" if stop else "") + f", not {clock}")
        port, inversions, stop = spares.source(spares.net_of.get((name, "SE")))
        if port != "scan_en" or inversions % 2:
            enable_faults.append(f"{name} SE reaches {port or 'no port'} through {inversions} inversions"
                                 + (f", stopped at {stop}" if stop else ""))
        if chain_of is not None:
            chain = chain_of.get(name)
            wanted = [chains - 1] if clock == "pclk" else list(range(chains - 1))
            if chain not in wanted:
                chain_faults.append(f"{name} on {'no chain' if chain is None else f'chain {chain}'}, not a {clock} chain")
    pdff = sum(1 for name in flops if "_pdff" in name)
    report.check(not clock_faults, f"spare flops clocked from clk ({len(flops) - pdff}) and pclk ({pdff}) "
                                   f"through buffers and inverter pairs alone ({len(clock_faults)} not)")
    for line in clock_faults[:10]:
        print("      " + line)
    report.check(not enable_faults, f"spare flops: SE on scan_en through buffers and inverter pairs alone ({len(enable_faults)} not)")
    for line in enable_faults[:10]:
        print("      " + line)
    if chain_of is None:
        report.note("spare flops not judged on the chains: this layout is from before the stitch")
        return
    report.check(not chain_faults, f"spare flops on a chain of their own clock, pclk ones on chain {chains - 1} "
                                   f"({len(chain_faults)} not)")
    for line in chain_faults[:10]:
        print("      " + line)


def check_spare_sites(report, spares):
    components = spares.layout.components
    units = spares.units
    tap = spares.settings["tap_master"]
    taps = defaultdict(list)
    for name, (master, x, y, _orient) in components.items():
        if master == tap and x is not None:
            taps[tcl_round(y * units)].append((tcl_round(x * units), tcl_round((x + spares.lef[master]["size"][0]) * units)))
    loose, kept_out, on_tap = [], [], []
    for name in sorted(spares.names):
        master, x, y, _orient = components[name]
        if spares.layout.statuses.get(name) != "FIXED":
            loose.append(f"{name} {spares.layout.statuses.get(name) or 'unplaced'}")
            if x is None:
                continue
        width, height = spares.lef[master]["size"]
        box = (tcl_round(x * units), tcl_round(y * units), tcl_round((x + width) * units), tcl_round((y + height) * units))
        if any(box[0] < k[2] and k[0] < box[2] and box[1] < k[3] and k[1] < box[3] for k in spares.keepouts):
            kept_out.append(name)
        if any(box[0] < right and left < box[2] for left, right in taps.get(box[1], [])):
            on_tap.append(name)
    report.check(not loose, f"spares placed FIXED ({len(loose)} not)")
    for line in loose[:10]:
        print("      " + line)
    report.check(not kept_out, f"spares outside the macro keep-outs ({len(kept_out)} inside)")
    for line in kept_out[:10]:
        print("      " + line)
    report.check(not on_tap, f"spares clear of the tap cells ({len(on_tap)} overlap)")
    for line in on_tap[:10]:
        print("      " + line)


def farthest(points, clusters):
    """Point farthest from its nearest cluster, in straight line and along x and y."""
    best = numpy.full(len(points), numpy.inf)
    nearest = numpy.zeros(len(points), dtype=int)
    best_manhattan = numpy.full(len(points), numpy.inf)
    nearest_manhattan = numpy.zeros(len(points), dtype=int)
    for index, (x, y) in enumerate(clusters):
        dx = numpy.abs(points[:, 0] - x)
        dy = numpy.abs(points[:, 1] - y)
        euclid = numpy.hypot(dx, dy)
        closer = euclid < best
        best[closer], nearest[closer] = euclid[closer], index
        manhattan = dx + dy
        closer = manhattan < best_manhattan
        best_manhattan[closer], nearest_manhattan[closer] = manhattan[closer], index
    at = int(best.argmax())
    at_manhattan = int(best_manhattan.argmax())
    return (best[at], at, nearest[at]), (best_manhattan[at_manhattan], at_manhattan, nearest_manhattan[at_manhattan])


def check_spare_reach(report, spares, centres, full, legal):
    settings = spares.settings
    components = spares.layout.components
    limit = float(settings["spare_reach_max"])
    tap = settings["tap_master"]
    numbers = [number for number in full if number in centres]
    if not numbers:
        report.check(False, "spare reach: no full cluster to measure from")
        return
    clusters = numpy.array([centres[number] for number in numbers], dtype=float) / spares.units

    # Rows, every 0.2 um at mid-height
    row_height = spares.lef[tap]["size"][1]
    points = numpy.concatenate([
        numpy.column_stack([numpy.append(numpy.arange(x, right, 0.2), right), numpy.full(len(numpy.arange(x, right, 0.2)) + 1, y + row_height / 2)])
        for x, y, right in spares.layout.rows])
    (distance, at, number), (distance_xy, at_xy, number_xy) = farthest(points, clusters)
    report.check(distance <= limit, f"spare reach over the rows: {distance:.2f} um at most to a full cluster's centre, "
                                    f"limit {limit} um ({len(numbers)} clusters)")
    print(f"      farthest: ({points[at][0]:.2f}, {points[at][1]:.2f}) from spare_{numbers[number]:02d}; along x and y "
          f"{distance_xy:.2f} um at ({points[at_xy][0]:.2f}, {points[at_xy][1]:.2f}) from spare_{numbers[number_xy]:02d}")

    # Placed cells
    names, points = [], []
    for name, (master, x, y, _orient) in components.items():
        cell = spares.lef.get(master)
        if (x is None or cell is None or cell["class"] == "BLOCK" or master == tap or name in spares.names
                or master.startswith(("FILLER", "DECAP"))):
            continue
        width, height = cell["size"]
        names.append(name)
        points.append((x + width / 2, y + height / 2))
    if not points:
        report.note("spare reach over the placed cells not measured: no standard cell is placed yet")
        return
    points = numpy.array(points)
    (distance, at, number), (distance_xy, at_xy, number_xy) = farthest(points, clusters)
    what = (f"spare reach over the placed cells: {distance:.2f} um at most to a full cluster's centre, "
            f"limit {limit} um ({len(points)} cells)")
    if legal:
        report.check(distance <= limit, what)
    else:
        report.note(what + ", not judged: global placement is not yet legal")
    print(f"      farthest: {names[at]} at ({points[at][0]:.2f}, {points[at][1]:.2f}) from spare_{numbers[number]:02d}")
    print(f"      along x and y: {distance_xy:.2f} um, {names[at_xy]} at ({points[at_xy][0]:.2f}, {points[at_xy][1]:.2f}) "
          f"from spare_{numbers[number_xy]:02d}")


def check_spares(report, settings, layout, lef, core, used, used_path, chain_of, legal):
    spares = Spares(settings, layout, lef, core)
    if not spares.points:
        report.check(False, "spare clusters: no macros to derive the grid from")
        return
    if not spares.clusters:
        report.check(False, f"spare clusters: none in this layout, {len(spares.points)} expected from the grid")
        report.note("spare checks not run: the layout is from before the spare stage or lost its spares")
        return
    full = check_spare_clusters(report, spares)
    centres = check_spare_grid(report, spares)
    check_spare_sites(report, spares)
    evidence = check_spare_ties(report, spares, set(used))
    check_used_list(report, spares, used, evidence, used_path)
    check_spare_flops(report, spares, chain_of)
    check_spare_reach(report, spares, centres, full, legal)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed layout")
    parser.add_argument("--settings", default=ROOT / "flow/settings.tcl")
    parser.add_argument("--east-order", default=ROOT / "flow/pins/east_order.txt")
    parser.add_argument("--no-scan", action="store_true", help="layout from before the chains are stitched")
    parser.add_argument("--global", dest="global_only", action="store_true", help="global placement, not yet legal")
    parser.add_argument("--used", help="spares that an ECO used, one instance name a line")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lef = read_lef(tcl_list(settings["cell_lefs"]) + tcl_list(settings["macro_lefs"]))
    sizes = {name: cell["size"] for name, cell in lef.items()}
    layout = read_def(args.def_path)
    die, components, pins = layout.die, layout.components, layout.pins
    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    used = read_used(args.used) if args.used else []

    report = Report()
    boxes = check_macros(report, settings, components, sizes, core)
    check_keepouts(report, settings, components, sizes, layout.rows, boxes, not args.global_only)
    check_utilization(report, settings, components, sizes, core)
    check_vt(report, settings, components, boxes)
    check_pins(report, settings, pins, die, args.east_order)
    check_layers(report, settings, pins, layout.wire_layers)
    chain_of = None
    if args.no_scan:
        report.note("scan chains not judged: this layout is from before the stitch")
    else:
        chain_of = trace_chains(report, settings, components, layout.nets)
    check_spares(report, settings, layout, lef, core, used, args.used, chain_of, not args.global_only)

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
