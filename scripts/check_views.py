#!/usr/bin/env python3
"""Read the hand-off views back as the top level would, and hold them to the pin rules and the port budgets."""

import argparse
import fnmatch
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Report, expand_order, read_settings, tcl_list  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "phrae_plp"

# Sign-off's names for the corners of the views
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

INTERFACES = {
    "wb": ["wb_*"],
    "delta": ["delta_*"],
    "eg": ["eg*"],
    "cp": ["cp*"],
    "apb": ["apb_*"],
    "flush_done": ["flush_done"],
    "scan": ["scan_in*", "scan_out*"],
}

# Pin order of the west and north edges, as the floorplan document gives it
WEST_ORDER = ["wb_tvalid", "wb_tready", "wb_tlast", "wb_end", "wb_tuser*", "wb_tdata*",
              "delta_valid", "delta_ready", "delta_data*"]
APB_GROUP = ["pclk", "presetn", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*",
             "apb_prdata*", "apb_pready", "apb_pslverr", "scan_in[15]", "scan_out[15]"]
CENTRE_GROUP = ["clk", "rst_n", "power_fail", "scan_en", "test_mode", "flush_done"]

# On the reference layout the models and flat timing agreed within 2 ps at
# every corner. Models timed without the block's derates read outputs 10 to
# 25 ps better than flat timing, so 5 ps keeps such a fault visible.
AGREEMENT_PS = 5.0


def bit_key(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def select(ports, patterns):
    """Port bits of each pattern in turn, a bus lowest bit first."""
    chosen = []
    for pattern in patterns:
        chosen += sorted((port for port in ports if matches(port, pattern)), key=bit_key)
    return chosen


def read_netlist_ports(path):
    text = Path(path).read_text()
    body = r"\s*\((.*?)\);(.*?)(?:\n\s*(?:wire|assign)\b|\n\s*\w+\s+\\?\S+\s*\()"
    header = re.search(r"\bmodule\s+" + DESIGN + body, text, re.S)
    if not header:
        raise ValueError(f"{path}: no module {DESIGN}")
    ports = {}
    for kind, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;",
                                            header.group(2), re.M):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = kind
        else:
            ports[name] = kind
    if not ports:
        raise ValueError(f"{path}: module {DESIGN} declares no ports")
    return ports


def read_lef(path):
    """Size of the abstract and the first shape of every signal pin."""
    text = Path(path).read_text()
    macro = re.search(r"^MACRO\s+" + DESIGN + r"\b(.*?)^END\s+" + DESIGN + r"\b", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path}: no MACRO {DESIGN}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, block = match.groups()
        use = re.search(r"\bUSE\s+(\w+)", block)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)", block)
        layer = re.search(r"\bLAYER\s+(\S+)\s*;", block)
        rect = re.search(r"\bRECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block)
        pins[name.replace("\\", "")] = (
            direction.group(1).lower() if direction else None,
            layer.group(1) if layer else None,
            tuple(float(value) for value in rect.groups()) if rect else None,
        )
    return (float(size.group(1)), float(size.group(2))), pins


def read_layers(path):
    """Pitch and width of each routing layer of the technology LEF."""
    layers = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1", Path(path).read_text(), re.S | re.M):
        name, block = match.groups()
        pitch = re.search(r"^\s*PITCH\s+(\S+)", block, re.M)
        width = re.search(r"^\s*WIDTH\s+(\S+)\s*;", block, re.M)
        if pitch and width:
            layers[name] = (float(pitch.group(1)), float(width.group(1)))
    return layers


def read_model(path):
    """Header arrivals, and the direction and the arcs of every pin of the model."""
    text = Path(path).read_text()
    arrivals = {}
    for clock, early, late in re.findall(r"\b(p?clk) (-?[\d.]+) (-?[\d.]+)", text.split("\n", 1)[0]):
        arrivals[clock] = (float(early), float(late))
    if set(arrivals) != {"clk", "pclk"}:
        raise ValueError(f"{path}: the first line gives no reference arrival of clk and pclk")
    cell = text.find(f'cell ("{DESIGN}")')
    if cell < 0:
        raise ValueError(f"{path}: no cell {DESIGN}")
    pins = {}
    starts = [match for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text[cell:], re.M)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text) - cell
        block = text[cell + match.end():cell + end]
        direction = re.search(r"^\s*direction\s*:\s*(\w+)", block, re.M)
        arc = r'related_pin\s*:\s*"([^"]+)";\s*(?:timing_sense\s*:\s*\w+;\s*)?timing_type\s*:\s*(\w+);'
        arcs = set(re.findall(arc, block))
        pins[match.group(1)] = (direction.group(1) if direction else None, arcs)
    if not pins:
        raise ValueError(f"{path}: cell {DESIGN} has no pins")
    return arrivals, pins


def read_list_tables(path, section):
    """Rows of every list-table in one section of a reStructuredText document."""
    lines = Path(path).read_text().splitlines()
    def heading(index):
        return index + 1 < len(lines) and lines[index].strip() and set(lines[index + 1].strip()) == {"-"}

    start = next((index for index, line in enumerate(lines) if line.strip() == section and heading(index)), None)
    if start is None:
        raise ValueError(f"{path}: no section {section}")
    tables, rows = [], None
    for index in range(start + 2, len(lines)):
        line = lines[index]
        if heading(index):
            break
        if line.startswith(".. list-table::"):
            rows = []
            tables.append(rows)
        elif rows is not None and re.match(r"^\s+\* - ", line):
            rows.append([line.split("* - ", 1)[1].strip()])
        elif rows is not None and re.match(r"^\s+- ", line) and rows:
            rows[-1].append(line.split("- ", 1)[1].strip())
    return tables


def expected_pins(settings, ports, order_path, doc_span):
    """Edge, layer and centre along the edge of every pin, from the pin rules."""
    depth = float(settings["pin_depth"])
    expected = {}

    def column(names, edge, start, step, layers):
        for index, name in enumerate(names):
            expected[name] = (edge, layers[index % len(layers)], start + index * step)

    column(select(ports, WEST_ORDER), "west", float(settings["west_pin_top"]),
           -float(settings["west_pin_pitch"]), tcl_list(settings["west_pin_layers"]))
    column(expand_order(order_path), "east", float(settings["east_pin_bottom"]),
           float(settings["east_pin_pitch"]), tcl_list(settings["east_pin_layers"]))

    pitch = float(settings["north_pin_pitch"])
    layers = tcl_list(settings["north_pin_layers"])
    centre = float(settings["die_width"]) / 2
    core_chains = int(settings["scan_chains"]) - 1
    scan_in = [f"scan_in[{chain}]" for chain in range(core_chains)]
    scan_out = [f"scan_out[{chain}]" for chain in range(core_chains)]
    apb = select(ports, APB_GROUP)
    column(scan_in, "north", doc_span[0], pitch, layers)
    column(apb, "north", centre - (len(apb) + 1) * pitch, pitch, layers)
    column(CENTRE_GROUP, "north", centre, pitch, layers)
    column(scan_out, "north", doc_span[1] - (len(scan_out) - 1) * pitch, pitch, layers)
    return expected, depth


def check_pins(report, args, settings, netlist):
    (width, height), pins = read_lef(Path(args.views) / f"{DESIGN}.lef")
    layers = read_layers(settings["tech_lef"])

    die = (float(settings["die_width"]), float(settings["die_height"]))
    report.check(abs(width - die[0]) < 1e-3 and abs(height - die[1]) < 1e-3,
                 f"LEF abstract {width} x {height} um, settings give {die[0]} x {die[1]} um")

    missing = sorted(set(netlist) - set(pins), key=bit_key)
    extra = sorted(set(pins) - set(netlist), key=bit_key)
    turned = sorted((name for name in set(netlist) & set(pins) if pins[name][0] != netlist[name]), key=bit_key)
    report.check(not missing and not extra and not turned,
                 f"every netlist port has a LEF pin of its direction ({len(netlist)} ports, "
                 f"{len(missing)} missing, {len(extra)} extra, {len(turned)} turned)")
    for name in (missing + extra + turned)[:10]:
        print(f"      {name}")

    for corner in CORNERS:
        _arrivals, model = read_model(Path(args.views) / f"{DESIGN}_{corner}.lib")
        absent = sorted((name for name in netlist if model.get(name, (None,))[0] != netlist[name]), key=bit_key)
        report.check(not absent and len(model) == len(netlist),
                     f"{corner} model has every netlist port with its direction "
                     f"({len(model)} pins, {len(absent)} wrong)")
        for name in absent[:10]:
            print(f"      {name}")

    doc = read_list_tables(args.floorplan_doc, "Pins")
    edges = {row[0].lower(): row for row in doc[0][1:]}
    north_span = [float(value) for value in re.findall(r"[\d.]+", edges["north"][4])]
    expected, depth = expected_pins(settings, netlist, args.east_order, north_span)

    unruled = sorted(set(netlist) - set(expected), key=bit_key)
    report.check(not unruled, f"the pin rules place every port ({len(unruled)} left out)")
    for name in unruled[:10]:
        print(f"      {name}")

    for edge in ("west", "east", "north"):
        names = [name for name, rule in expected.items() if rule[0] == edge]
        wrong = []
        for name in names:
            _edge, layer, along = expected[name]
            _direction, found_layer, rect = pins.get(name, (None, None, None))
            if rect is None:
                wrong.append(f"{name}: no shape")
                continue
            x0, y0, x1, y1 = rect
            pitch, thickness = layers[layer]
            if edge in ("west", "east"):
                inward, across, centre = x1 - x0, y1 - y0, (y0 + y1) / 2
                on_edge = abs(x0) < 1e-4 if edge == "west" else abs(x1 - die[0]) < 1e-4
            else:
                inward, across, centre = y1 - y0, x1 - x0, (x0 + x1) / 2
                on_edge = abs(y1 - die[1]) < 1e-4
            # The rules place a pin on the track nearest its slot, and the
            # document's anchors are rounded to 10 nm
            reach = pitch / 2 + 0.005
            shaped = abs(inward - depth) < 1e-4 and abs(across - thickness) < 1e-4
            if found_layer != layer or not on_edge or not shaped:
                wrong.append(f"{name}: {found_layer} {inward:.3f} x {across:.3f} um at ({x0}, {y0}), "
                             f"the rules give {layer} {depth} x {thickness} um on the {edge} edge")
            elif abs(centre - along) > reach:
                axis = "y" if edge in ("west", "east") else "x"
                wrong.append(f"{name}: {axis} {centre:.3f} um, the rules give {along:.3f} (within {reach:.3f})")
        report.check(not wrong, f"{edge} pins on the edge, layer and place the rules give "
                                f"({len(names)} pins, {len(wrong)} wrong)")
        for line in wrong[:10]:
            print(f"      {line}")

    # The document's pin tables
    for edge, row in edges.items():
        names = [name for name, rule in expected.items() if rule[0] == edge]
        centres = []
        for name in names:
            rect = pins.get(name, (None, None, None))[2]
            if rect:
                centres.append((rect[1] + rect[3]) / 2 if edge in ("west", "east") else (rect[0] + rect[2]) / 2)
        span = [float(value) for value in re.findall(r"[\d.]+", row[4])]
        counted = int(row[1].replace(",", ""))
        found = [min(centres), max(centres)] if centres else [0.0, 0.0]
        ruled = (re.findall(r"M\d+", row[2]) == tcl_list(settings[f"{edge}_pin_layers"])
                 and float(row[3]) == float(settings[f"{edge}_pin_pitch"]))
        report.check(ruled and counted == len(centres) and all(abs(a - b) <= 0.006 for a, b in zip(found, span)),
                     f"{edge} edge as the floorplan document gives it: {len(centres)} pins from {found[0]:.3f} "
                     f"to {found[1]:.3f} um (document {counted}, {row[4]}, {row[2]}, pitch {row[3]} um)")
    wrong = []
    for row in doc[1][1:]:
        port = int(row[0])
        for name, value in ((f"eg{port}_data[0]", row[1]), (f"eg{port}_valid", row[2]),
                            (f"cp{port}_valid", row[3]), (f"cp{port}_status[1]", row[4])):
            rect = pins.get(name, (None, None, None))[2]
            centre = (rect[1] + rect[3]) / 2 if rect else None
            if centre is None or abs(centre - float(value)) > 0.0006:
                wrong.append(f"{name}: y {centre}, document {value}")
    report.check(not wrong and len(doc[1]) == 5,
                 f"east port ends where the floorplan document puts them ({len(wrong)} apart)")
    for line in wrong[:10]:
        print(f"      {line}")


def read_configuration(path):
    """Every [[timing.port]] and [[timing.clock]] entry, included files first, and the unread inputs."""
    ports, clocks, unread = [], [], set()
    data = tomllib.loads(Path(path).read_text())
    includes = data.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        more_ports, more_clocks, more_unread = read_configuration(ROOT / include)
        ports += more_ports
        clocks += more_clocks
        unread |= more_unread
    ports += data.get("timing", {}).get("port", [])
    clocks += data.get("timing", {}).get("clock", [])
    for allowed in data.get("allow", []):
        if allowed.get("what") == "unread_input":
            unread |= set(allowed.get("names", []))
    return ports, clocks, unread


def in_mode(entry, mode):
    return mode in entry.get("modes", [mode])


def matches(port, pattern):
    return fnmatch.fnmatchcase(port, pattern.replace("[", "[[]"))


def port_budgets(entries, ports, mode):
    """Least and greatest delay outside the block for each port and direction, in ps."""
    budgets = {}
    for port, kind in ports.items():
        key = "input_ns" if kind == "input" else "output_ns"
        found = [entry[key] for entry in entries
                 if key in entry and in_mode(entry, mode) and matches(port, entry["name"])]
        if found:
            budgets[port] = (1000 * min(pair[0] for pair in found), 1000 * max(pair[1] for pair in found))
    return budgets


def first_match(entries, port, key):
    for entry in entries:
        if key in entry and matches(port, entry["name"]):
            return entry[key]
    return None


def interface_of(port):
    for name, patterns in INTERFACES.items():
        if any(matches(port, pattern) for pattern in patterns):
            return name
    return None


def write_top(path, ports):
    """A placeholder top that brings every port of the block out under its own name."""
    buses = {}
    for port, kind in ports.items():
        base, bit = bit_key(port)
        low, high, _ = buses.get(base, (bit, bit, kind))
        buses[base] = (min(low, bit), max(high, bit), kind)
    lines = [f"module {DESIGN}_top ({', '.join(sorted(buses))});"]
    for base in sorted(buses):
        low, high, kind = buses[base]
        lines.append(f"  {kind} {f'[{high}:{low}] ' if high >= 0 else ''}{base};")
    lines.append(f"  {DESIGN} u_block (")
    lines.append(",\n".join(f"    .{base}({base})" for base in sorted(buses)))
    lines.append("  );")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def read_derates(path):
    """The block's design-wide derates. The models hold them in their setup and hold arcs but not in their
    clock-to-output arcs, so the top sets them as the block's constraints do."""
    lines = re.findall(r"^set_timing_derate\s+-(?:early|late)\s+[\d.]+\s+-(?:cell|net)_delay\s*$",
                       Path(path).read_text(), re.M)
    if len(lines) != 4:
        raise ValueError(f"{path}: expected early and late derates on cells and nets, found {len(lines)} lines")
    return lines


def design_periods(path):
    """Period of each clock that design.json states, in ns."""
    return {clock["port"]: clock["period_ns"] for clock in json.loads(Path(path).read_text())["clocks"]}


def write_constraints(path, clocks, entries, budgets, timed, arrivals, derates, periods):
    """The top's clocks and port delays, with each budget counted from the reference register's arrival.

    A clock runs at the design's period; the configuration's entry gives the
    longest period that the limits allow (1.176 ns for clk) and the uncertainty."""
    lines = list(derates)
    for clock in ("clk", "pclk"):
        entry = next((entry for entry in clocks if entry["name"] == clock and in_mode(entry, "func")), None)
        if entry is None:
            raise ValueError(f"no functional [[timing.clock]] entry for {clock}")
        if clock not in periods:
            raise ValueError(f"design.json states no period for {clock}")
        hold, setup = (1000 * value for value in entry["uncertainty_ns"])
        lines += [f"create_clock -name {clock} -period {1000 * periods[clock]:g} [get_ports {clock}]",
                  f"set_clock_uncertainty -setup {setup:g} [get_clocks {clock}]",
                  f"set_clock_uncertainty -hold {hold:g} [get_clocks {clock}]",
                  f"set_propagated_clock [get_clocks {clock}]"]

    groups = {}
    for port, (kind, clock) in timed.items():
        least, most = budgets[port]
        early, late = arrivals[clock]
        if kind == "input":
            commands = (("set_input_delay", "-max", most + late), ("set_input_delay", "-min", least + early))
        else:
            commands = (("set_output_delay", "-max", most - late), ("set_output_delay", "-min", least - early))
        for command, side, value in commands:
            groups.setdefault(f"{command} {value:.1f} -clock {clock} {side}", []).append(port)
        driver = first_match(entries, port, "driver") if kind == "input" else None
        if driver:
            groups.setdefault(f"set_driving_cell -lib_cell {driver} -pin Y", []).append(port)
        load = first_match(entries, port, "load_ff") if kind == "output" else None
        if load is not None:
            groups.setdefault(f"set_load {load:g}", []).append(port)
    for command, names in sorted(groups.items()):
        lines.append(f"{command} [get_ports {{{' '.join(sorted(names, key=bit_key))}}}]")
    Path(path).write_text("\n".join(lines) + "\n")


def run_router(router, views, work, corner):
    env = dict(os.environ, CHECK_VIEWS=str(views), CHECK_WORK=str(work), CHECK_CORNER=corner)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    log = Path(work) / f"top_{corner}.log"
    table = Path(work) / f"slacks_{corner}.tsv"
    table.unlink(missing_ok=True)
    with open(log, "w") as handle:
        status = subprocess.call(shlex.split(router) + [str(ROOT / "scripts/check_views.tcl")],
                                 stdout=handle, stderr=subprocess.STDOUT, env=env, cwd=ROOT)
    slacks = {}
    if status != 0 or not table.exists():
        print("\n".join(log.read_text().splitlines()[-15:]))
        raise RuntimeError(f"the {corner} top did not time (exit {status}, log {log})")
    for line in table.read_text().splitlines():
        port, setup, hold = line.split("\t")
        slacks[port] = tuple(None if value == "none" else float(value) for value in (setup, hold))
    return slacks


def run_flat(router, flat_views, work, corner, ports):
    """The block's own worst setup and hold slack from or to each port, flat in the router, in ps."""
    env = dict(os.environ, CHECK_FLAT_VIEWS=str(flat_views), CHECK_WORK=str(work), CHECK_CORNER=corner,
               CHECK_PORTS=" ".join(ports))
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    log = Path(work) / f"flat_{corner}.log"
    table = Path(work) / f"flat_{corner}.tsv"
    table.unlink(missing_ok=True)
    with open(log, "w") as handle:
        status = subprocess.call(shlex.split(router) + [str(ROOT / "scripts/check_views_flat.tcl")],
                                 stdout=handle, stderr=subprocess.STDOUT, env=env, cwd=ROOT)
    if status != 0 or not table.exists():
        print("\n".join(log.read_text().splitlines()[-15:]))
        raise RuntimeError(f"the flat {corner} block did not time (exit {status}, log {log})")
    slacks = {}
    for line in table.read_text().splitlines():
        port, setup, hold = line.split("\t")
        slacks[port] = tuple(None if value == "none" else float(value) for value in (setup, hold))
    return slacks


def read_flat(run, corner):
    """Worst flat slack of each interface, direction and check at one corner, in ps, from sign-off's endpoints."""
    path = Path(run) / "timing" / "func" / CORNERS[corner] / "sta.tsv"
    worst = {}
    ended = False
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack":
                continue
            _tag, _side, role, on_port, slack, end, start = fields[:7]
            if on_port == "1" and role in ("output setup", "output hold"):
                key = (interface_of(end), "output", role.split()[1])
            elif on_port == "0" and role in ("setup", "hold"):
                key = (interface_of(start), "input", role)
            else:
                continue
            if key[0] is None:
                continue
            worst[key] = min(worst.get(key, float("inf")), 1000 * float(slack))
    if not ended or not worst:
        raise ValueError(f"{path}: incomplete endpoint table")
    return worst


def check_timing(report, args, netlist):
    entries, clocks, unread = read_configuration(args.configuration)
    budgets = port_budgets(entries, netlist, "func")
    derates = read_derates(args.constraints)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    write_top(work / "top.v", netlist)

    interface_ports = {port: interface_of(port) for port in netlist if interface_of(port)}
    unbudgeted = sorted((port for port in interface_ports if port not in budgets), key=bit_key)
    report.check(not unbudgeted,
                 f"every interface port has a budget ({len(interface_ports)} ports, {len(unbudgeted)} without)")
    for name in unbudgeted[:10]:
        print(f"      {name}")

    for corner in CORNERS:
        arrivals, model = read_model(Path(args.views) / f"{DESIGN}_{corner}.lib")
        timed, arcless = {}, []
        for port in interface_ports:
            if port not in budgets or port in unread:
                continue
            direction, arcs = model.get(port, (None, set()))
            wanted = {"setup_rising", "hold_rising"} if direction == "input" else {"rising_edge"}
            clocks_found = {clock for clock, kind in arcs if kind in wanted and clock in arrivals}
            kinds = {kind for clock, kind in arcs if clock in clocks_found}
            if len(clocks_found) != 1 or not wanted <= kinds:
                arcless.append(f"{port}: {' '.join(sorted(f'{k} on {c}' for c, k in arcs)) or 'no arcs'}")
                continue
            timed[port] = (netlist[port], clocks_found.pop())
        report.check(not arcless,
                     f"{corner} model has the clocked arcs of every budgeted port ({len(arcless)} without)")
        for line in arcless[:10]:
            print(f"      {line}")

        write_constraints(work / f"top_{corner}.sdc", clocks, entries, budgets, timed, arrivals, derates,
                          design_periods(args.design))
        slacks = run_router(args.router, Path(args.views).resolve(), work.resolve(), corner)
        flat = read_flat(args.flat, corner) if args.flat else {}

        untimed = sorted((port for port in timed if None in slacks.get(port, (None, None))), key=bit_key)
        report.check(not untimed,
                     f"{corner} top times every budgeted port for setup and hold ({len(untimed)} untimed)")
        for name in untimed[:10]:
            print(f"      {name}")

        for interface in INTERFACES:
            for kind in ("input", "output"):
                names = [port for port in timed if interface_ports[port] == interface and timed[port][0] == kind
                         and port in slacks and None not in slacks[port]]
                if not names:
                    continue
                for check, column in (("setup", 0), ("hold", 1)):
                    worst_port = min(names, key=lambda port: slacks[port][column])
                    worst = slacks[worst_port][column]
                    label = f"{corner} {interface} {kind}s {check}: {worst:+.1f} ps at {worst_port}"
                    figure = flat.get((interface, kind, check))
                    if not args.flat:
                        report.check(worst >= 0, label)
                    elif figure is None:
                        report.check(False, f"{label}, and no flat path of it in sign-off's endpoint table")
                    elif worst < figure - AGREEMENT_PS:
                        # Sign-off's table names each endpoint's worst start only, so a port whose paths all
                        # end where another start is worse has no row; its own flat path decides
                        own = run_flat(args.router, Path(args.flat_views).resolve(), work.resolve(), corner,
                                       [worst_port])[worst_port][column]
                        report.check(own is not None and worst >= 0 and abs(worst - own) <= AGREEMENT_PS,
                                     f"{label}; flat sign-off {figure:+.1f} ps from each endpoint's worst start, "
                                     f"the block's own flat path at {worst_port} "
                                     f"{'none' if own is None else f'{own:+.1f} ps'}, "
                                     f"{'-' if own is None else f'{abs(worst - own):.1f}'} apart "
                                     f"(at most {AGREEMENT_PS:g})")
                    else:
                        report.check(worst >= 0 and abs(worst - figure) <= AGREEMENT_PS,
                                     f"{label}; flat sign-off {figure:+.1f} ps, {abs(worst - figure):.1f} apart "
                                     f"(at most {AGREEMENT_PS:g})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default=ROOT / "views", help="folder of the LEF abstract and the timing models")
    parser.add_argument("--netlist", required=True, help="netlist of the views")
    parser.add_argument("--pins", action="store_true", help="hold the LEF and the models' pins to the pin rules")
    parser.add_argument("--timing", action="store_true", help="time the models in a top against the port budgets")
    parser.add_argument("--flat", help="sign-off run whose flat timing the models must agree with")
    parser.add_argument("--flat-views", help="folder of the netlist, parasitics and constraints for the block's own "
                        "flat timing; default: the netlist's folder")
    parser.add_argument("--router", help="command that runs a Tcl script in the router, for --timing")
    parser.add_argument("--work", default=ROOT / "build/checks/views")
    parser.add_argument("--settings", default=ROOT / "flow/settings.tcl")
    parser.add_argument("--east-order", default=ROOT / "flow/pins/east_order.txt")
    parser.add_argument("--floorplan-doc", default=ROOT / "doc/floorplan.rst")
    parser.add_argument("--configuration", default=ROOT / f"signoff/{DESIGN}.toml")
    parser.add_argument("--constraints", default=ROOT / f"constraints/{DESIGN}.common.tcl")
    parser.add_argument("--design", default=ROOT / "design.json")
    args = parser.parse_args()
    if not (args.pins or args.timing):
        args.pins = args.timing = True
    if args.timing and not args.router:
        parser.error("--timing needs --router")
    if args.flat_views is None:
        args.flat_views = str(Path(args.netlist).parent)

    report = Report()
    try:
        settings = read_settings(args.settings)
        netlist = read_netlist_ports(args.netlist)
        if args.pins:
            check_pins(report, args, settings, netlist)
        if args.timing:
            check_timing(report, args, netlist)
    except (OSError, ValueError, KeyError, IndexError, RuntimeError, subprocess.SubprocessError) as error:
        report.check(False, f"read-back stopped: {error}")
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
