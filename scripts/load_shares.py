#!/usr/bin/env python3
"""Share of clock edges on which each register group takes a new value, from value-change dumps of the RTL."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_groups import InputError, clock_sources, gate_label, read_netlist  # noqa: E402

# Register groups: unit, purpose and the synthesized register names they take.
# The first pattern that matches a register names its group.
ENTRY = r"\[{}\]"
GROUPS = []


def group(unit, name, pattern):
    GROUPS.append((unit, name, re.compile(pattern)))


for entry in range(8):
    group("u_egress", f"data buffer entry {entry}", r"u_egress/u_data_buffer/slots" + ENTRY.format(entry))
group("u_egress", "data buffer pointers", r"u_egress/u_data_buffer/")
for entry in range(2):
    group("u_egress", f"parity buffer entry {entry}", r"u_egress/u_parity_buffer/slots" + ENTRY.format(entry))
    group("u_egress", f"map buffer entry {entry}", r"u_egress/u_map_buffer/slots" + ENTRY.format(entry))
group("u_egress", "parity and map buffer pointers", r"u_egress/u_(parity|map)_buffer/")
for port in range(4):
    group("u_egress", f"port {port} payload", rf"u_egress/g_port\[{port}\]\.(stage|skid|out)_(data|die|page|kind|last)")
    group("u_egress", f"port {port} valid and owner", rf"u_egress/g_port\[{port}\]\.")
group("u_egress", "completions and credit", r"u_egress/(cp_ready|done_|credit_return)")
group("u_egress", "source page flags", r"u_egress/")

for pair in range(4):
    group("u_parity", f"parity pair {pair}", rf"u_parity/g_pair\[{pair}\]\.")
group("u_parity", "parity beat and skid", r"u_parity/(par_|skid_)")
group("u_parity", "drain and insert control", r"u_parity/")

for number in range(8):
    group("u_scheduler", f"die contexts group {number}", rf"u_scheduler/g_group\[{number}\]\.")
group("u_scheduler", "record queue", r"u_scheduler/(queue_|push_|head_)")
group("u_scheduler", "status words", r"u_scheduler/status_words")
group("u_scheduler", "budget and log accounting",
      r"u_scheduler/(budget_|free_|log_|reserve_|retire_|start_page|open_budget_ok|open_log_ok|precheck_)")
group("u_scheduler", "completion pipeline and drops", r"u_scheduler/(complete_|dropped)")
group("u_scheduler", "stripe accumulators", r"u_scheduler/(acc_|active_acc|drain_|open_acc|fold_wait)")
group("u_scheduler", "map page state", r"u_scheduler/map_")
group("u_scheduler", "die pick", r"u_scheduler/(pick_|candidates|chosen_|held_|port_|present|unpaged_open|"
      r"group_healthy|healthy_count|plan_healthy|last_port|active_port|at_most_one|none_unpaged)")
group("u_scheduler", "delta append", r"u_scheduler/app_")
group("u_scheduler", "flush state and counters", r"u_scheduler/")

for slot in range(4):
    group("u_delta_log", f"staging slot {slot}", rf"u_delta_log/g_slot\[{slot}\]\.")
group("u_delta_log", "delta port registers", r"u_delta_log/(port_|delta_ready_q|app_ready_q|delta_accept_q)")
group("u_delta_log", "append input stage", r"u_delta_log/in_")
group("u_delta_log", "map page read-out", r"u_delta_log/(buffer_|beat|read_index|stage_|advance)")
group("u_delta_log", "log pointers and counts", r"u_delta_log/")

group("u_ingress", "beat register", r"u_ingress/(beat_data|beat_index|beat_valid|page_start|page_end|tlast_error)")
group("u_ingress", "page sideband", r"u_ingress/(page_lpn|page_final|beat_die|beat_page|beat_acc|beat_stripe_first)")
group("u_ingress", "handshake and counters", r"u_ingress/")
group("u_stream", "stage 1", r"u_stream/stage1_")
group("u_stream", "output stage", r"u_stream/out_")

group("u_cdc", "configuration image, APB side", r"u_cdc/image\[")
group("u_cdc", "configuration take, core side", r"u_cdc/cfg_")
group("u_cdc", "status image, core side", r"u_cdc/status_image")
group("u_cdc", "status words, APB side", r"u_cdc/pstatus_words")
group("u_cdc", "handshake and synchronizers", r"u_cdc/")
group("u_apb_regs", "configuration registers", r"u_apb_regs/pcfg_")
group("u_apb_regs", "read data and response", r"u_apb_regs/")
group("top", "reset and power-fail synchronizers", r"u_(core_reset|apb_reset|power_fail_sync)/")


def read_registers(path):
    """Kept registers of synthesis: (source name, netlist instance)."""
    registers = []
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"register list {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"register list {path} line {number}: {len(fields)} fields")
            if fields[1] == "kept":
                registers.append((fields[0], fields[2]))
    if not registers:
        raise InputError(f"register list {path}: no kept registers")
    return registers


def group_of(source):
    for index, (_, _, pattern) in enumerate(GROUPS):
        if pattern.match(source):
            return index
    raise InputError(f"register {source} is in no group")


def read_header(handle, path):
    """Variables below the design's scope, by name relative to it, and the time unit in ns."""
    scopes = []
    variables = defaultdict(list)
    unit = None
    root = None
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:-1]) if words[-1] == "$end" else next(handle).strip()
            match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
            if not match:
                raise InputError(f"dump {path}: time scale '{text}' not read")
            scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
            unit = int(match.group(1)) * scale[match.group(2)]
        elif words[0] == "$scope":
            scopes.append(words[2])
            if words[2] == "u_load_dump" and root is None:
                root = tuple(scopes[:-1])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            variables[tuple(scopes)].append((words[3], words[4]))
        elif words[0] == "$enddefinitions":
            break
    else:
        raise InputError(f"dump {path}: no end of definitions")
    if unit is None:
        raise InputError(f"dump {path}: no time scale")
    if root is None:
        raise InputError(f"dump {path}: no design scope (the dump module u_load_dump is missing)")
    names = {}
    for scope, entries in variables.items():
        if scope[:len(root)] != root:
            continue
        prefix = ".".join(scope[len(root):])
        for code, name in entries:
            names[(prefix + "." if prefix else "") + name] = code
    return names, unit


def variable_of(source, names):
    """Dumped variable that holds a register bit: indices are dropped from the end until a name matches."""
    name = source.replace("/", ".")
    while True:
        if name in names:
            return name
        stripped = re.sub(r"\[\d+\]$", "", name)
        if stripped == name:
            return None
        name = stripped


def measure(path, registers, group_clock):
    """Edges of clk and pclk in the window, and per group the edges with a change and the changes off an edge."""
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"dump {path}: {error.strerror}")
    with handle:
        names, unit = read_header(handle, path)
        codes = defaultdict(set)
        for source, key in registers:
            name = variable_of(source, names)
            if name is None:
                raise InputError(f"dump {path}: register {source} has no variable")
            codes[names[name]].add(key)
        clocks = {clock: names.get(clock) for clock in ("clk", "pclk")}
        if None in clocks.values():
            raise InputError(f"dump {path}: the design's clk and pclk are not both dumped")
        clock_of = {code: clock for clock, code in clocks.items()}

        values = {}
        edges = {clock: set() for clock in clocks}
        changes = defaultdict(list)
        time = None
        state = "before"
        start = end = None
        for line in handle:
            line = line.strip()
            if not line:
                continue
            head = line[0]
            if head == "#":
                time = int(line[1:])
                continue
            if head == "$":
                keyword = line.split()[0]
                if keyword == "$dumpon":
                    if state != "off":
                        raise InputError(f"dump {path}: a second window at {time}")
                    state = "snapshot"
                    start = time
                elif keyword == "$dumpoff":
                    if state == "before":
                        state = "off"
                    elif state in ("on", "snapshot"):
                        end = time
                        state = "closed"
                        break
                elif keyword == "$end" and state == "snapshot":
                    state = "on"
                continue
            if head in "bBrR":
                value, code = line[1:].split()
            else:
                value, code = head, line[1:]
            if state == "snapshot":
                values[code] = value
                continue
            if state != "on":
                values[code] = value
                continue
            if values.get(code) == value:
                continue
            values[code] = value
            if code in clock_of and value == "1":
                edges[clock_of[code]].add(time)
            if code in codes:
                changes[code].append(time)
        if state != "closed":
            raise InputError(f"dump {path}: the dump ends before its window closes")

    loaded = defaultdict(set)
    for code, times in changes.items():
        for key in codes[code]:
            loaded[key].update(times)
    result = {}
    for key, times in loaded.items():
        clock_edges = edges[group_clock[key]]
        result[key] = (len(times & clock_edges), len(times - clock_edges))
    window = (start * unit, end * unit)
    return window, {clock: len(times) for clock, times in edges.items()}, result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--registers", required=True, help="synthesis register list (registers.tsv)")
    parser.add_argument("--netlist", required=True, help="routed netlist, for each register's clock gate")
    parser.add_argument("--window", action="append", required=True, metavar="NAME=DUMP",
                        help="a value-change dump of one window, in the order of the table's columns")
    arguments = parser.parse_args()

    try:
        windows = []
        for text in arguments.window:
            if "=" not in text:
                raise InputError(f"window '{text}' is not NAME=DUMP")
            windows.append(text.split("=", 1))

        ports, instances = read_netlist(arguments.netlist)
        flops, _, _ = clock_sources(ports, instances)
        registers = read_registers(arguments.registers)

        # Rows: a group split by clock gate and clock where its flops differ
        rows = {}
        keyed = []
        for source, instance in registers:
            if instance not in flops:
                raise InputError(f"register {source} ({instance}) is not a flop of the netlist")
            gate, clock = flops[instance]
            key = (group_of(source), gate_label(gate) or "none", clock)
            rows[key] = rows.get(key, 0) + 1
            keyed.append((source, key))
        group_clock = {key: key[2] for key in rows}

        measured = []
        for name, path in windows:
            measured.append((name, path) + measure(path, keyed, group_clock))
    except InputError as error:
        sys.exit(f"load_shares: FAIL {error}")

    for name, path, window, edges, _ in measured:
        print(f"window {name}: {window[0]:.1f} to {window[1]:.1f} ns, {edges['clk']} clk and {edges['pclk']} pclk edges ({path})")
    print()
    header = f"{'unit':<12} {'group':<36} {'flops':>6} {'clock gate':<31} {'clock':<5}"
    header += "".join(f"{name:>9}" for name, *_ in measured)
    print(header)
    off_edge = []
    totals = defaultdict(float)
    for key in sorted(rows, key=lambda key: (key[0], key[1] == "none", key[1], key[2])):
        index, gate, clock = key
        unit, name, _ = GROUPS[index]
        line = f"{unit:<12} {name:<36} {rows[key]:6d} {gate:<31} {clock:<5}"
        for window_name, _, _, edges, result in measured:
            on_edge, off = result.get(key, (0, 0))
            share = on_edge / edges[clock] if edges[clock] else 0.0
            totals[(window_name, clock)] += share * rows[key]
            line += f"{100 * share:8.2f}%"
            if off:
                off_edge.append(f"{unit} {name} changes {off} times off a {clock} edge in {window_name}")
        print(line)
    print()
    for window_name, *_ in measured:
        clk_flops = sum(count for key, count in rows.items() if key[2] == "clk")
        print(f"{window_name}: clk flops in a group with a load, weighted by share, "
              f"{totals[(window_name, 'clk')]:.0f} of {clk_flops} per edge on average")
    if off_edge:
        print("\n".join(off_edge))
        sys.exit("load_shares: FAIL register changes off a clock edge")


if __name__ == "__main__":
    main()
