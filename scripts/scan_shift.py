#!/usr/bin/env python3
"""Scan shift simulation through every chain of the placed, stitched netlist."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

CORE_CHAINS = 15
APB_CHAIN = 15
CHAINS = 16
MARGIN = 96

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    header = text.index(");")
    ports = [(kind, name, int(high) if high else None) for kind, high, _, name in PORT.findall(text)]
    cells = []
    for match in INSTANCE.finditer(text, header + 2):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells.append((master, name.strip(), pins))
    return text, ports, cells


def is_scan_flop(master):
    return master.startswith("SDFH")


def repeater_inverts(master):
    if re.match(r"^(BUF|HB)", master):
        return False
    if re.match(r"^(INV|CKINV)", master):
        return True
    return None


def trace_chains(cells):
    """Follow scan_in[i] through repeaters and QN to SI links up to scan_out[i]."""
    loads = defaultdict(list)
    drives = {}
    for index, (master, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in ("Y", "QN", "GCLK"):
                drives[net] = index
            else:
                loads[net].append((index, pin))

    def next_stage(net):
        # Breadth first through repeaters; the scan path is the only one that
        # reaches an SI pin or a scan_out port
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inversions = queue.pop(0)
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out["):
                found.append(("port", current, inversions))
            for index, pin in loads.get(current, []):
                master, _, pins = cells[index]
                if is_scan_flop(master) and pin == "SI":
                    found.append(("flop", index, inversions))
                elif pin == "A" and repeater_inverts(master) is not None and "Y" in pins:
                    queue.append((pins["Y"], inversions + int(repeater_inverts(master))))
        return found

    chains = {}
    problems = []
    on_chain = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops = []
        inversions = 0
        while True:
            targets = next_stage(net)
            if len(targets) != 1:
                problems.append(f"chain {chain}: after {len(flops)} flops the scan path has {len(targets)} successors")
                break
            kind, target, extra = targets[0]
            inversions += extra
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {target}")
                break
            if target in on_chain:
                problems.append(f"chain {chain} reaches {cells[target][1]} a second time")
                break
            on_chain.add(target)
            flops.append(target)
            inversions += 1
            net = cells[target][2].get("QN", "")
        if inversions % 2:
            problems.append(f"chain {chain}: scan_out is the complement of scan_in ({inversions} inversions)")
        chains[chain] = flops
    total = sum(1 for master, _, _ in cells if is_scan_flop(master))
    if len(on_chain) != total:
        problems.append(f"{total - len(on_chain)} of {total} scan flops are on no chain")
    return chains, problems


def cut_link(text, cells, chains, chain):
    """Copy of the netlist with the SI pin of the middle flop of one chain tied low."""
    flop = cells[chains[chain][len(chains[chain]) // 2]]
    name, net = flop[1], flop[2]["SI"]
    position = text.index(name)
    end = text.index(");", position)
    block = text[position:end]
    changed = re.sub(r"\.SI\(\s*" + re.escape(net) + r"\s*\)", ".SI(1'b0)", block)
    if changed == block:
        sys.exit(f"scan_shift: could not cut the SI pin of {name}")
    return text[:position] + changed + text[end:], name


def cell_models(model_dir, work):
    """The kit's models name the RVT cells; the netlist uses LVT and SLVT."""
    sources = sorted(os.path.join(model_dir, name) for name in os.listdir(model_dir)
                     if name.endswith(".v") and name != "dff.v")
    paths = []
    for suffix in ("R", "L", "SL"):
        path = os.path.join(work, f"cells_{suffix}.v")
        with open(path, "w") as output:
            for source in sources:
                with open(source) as handle:
                    text = handle.read()
                output.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text) if suffix != "R" else text)
                output.write("\n")
        paths.append(path)
    return paths


def write_bench(path, ports, lengths):
    longest = max(lengths)
    core_cycles = max(lengths[:CORE_CHAINS]) + MARGIN
    apb_cycles = lengths[APB_CHAIN] + MARGIN
    lines = [
        "// Scan shift bench, written by scripts/scan_shift.py",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "  reg clk = 1'b0;",
        "  reg pclk = 1'b0;",
        "  reg [15:0] scan_in = 16'd0;",
        "  wire [15:0] scan_out;",
        f"  reg [15:0] sampled [0:{longest + MARGIN}];",
        f"  reg [15:0] applied [0:{longest + MARGIN}];",
        "  integer length [0:15];",
        "  integer errors = 0;",
        "",
    ]
    connections = []
    for kind, name, high in ports:
        if name in ("clk", "pclk", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name in ("rst_n", "presetn", "scan_en", "test_mode"):
            connections.append(f".{name}(1'b1)")
        elif kind == "input":
            width = (high + 1) if high is not None else 1
            connections.append(f".{name}({width}'d0)")
        else:
            connections.append(f".{name}()")
    lines.append("  phrae_plp dut (")
    lines.append(",\n".join("    " + item for item in connections))
    lines.append("  );")
    lines.append("")
    lines.append("  initial begin")
    for chain, value in enumerate(lengths):
        lines.append(f"    length[{chain}] = {value};")
    lines.append("  end")
    lines += [
        "",
        "  // Pattern bit of a chain in a cycle, from a 32-bit mix",
        "  function automatic pattern_bit(input integer chain, input integer step);",
        "    reg [31:0] value;",
        "    begin",
        "      value = step * 32'h9E3779B1 + chain * 32'h85EBCA77 + 32'h2545F491;",
        "      value = value ^ (value >> 15);",
        "      value = value * 32'h2C1B3C6D;",
        "      value = value ^ (value >> 12);",
        "      pattern_bit = value[7];",
        "    end",
        "  endfunction",
        "",
        "  // Shift the chains of one clock, sampling scan_out before each new bit",
        "  task automatic shift(input integer first, input integer last, input integer cycles, input bit use_pclk);",
        "    integer step;",
        "    integer chain;",
        "    begin",
        "      for (step = 0; step < cycles; step = step + 1) begin",
        "        sampled[step] = scan_out;",
        "        for (chain = first; chain <= last; chain = chain + 1) scan_in[chain] = pattern_bit(chain, step);",
        "        applied[step] = scan_in;",
        "        #5;",
        "        if (use_pclk) pclk = 1'b1; else clk = 1'b1;",
        "        #5;",
        "        if (use_pclk) pclk = 1'b0; else clk = 1'b0;",
        "      end",
        "    end",
        "  endtask",
        "",
        "  // scan_out must repeat scan_in exactly L cycles later; otherwise look for the delay that fits",
        "  task automatic judge(input integer first, input integer last, input integer cycles);",
        "    integer chain;",
        "    integer step;",
        "    integer delay;",
        "    integer found;",
        "    integer bad;",
        "    begin",
        "      for (chain = first; chain <= last; chain = chain + 1) begin",
        "        bad = 0;",
        "        for (step = length[chain]; step < cycles; step = step + 1)",
        "          if (sampled[step][chain] !== applied[step - length[chain]][chain]) bad = bad + 1;",
        "        if (bad == 0) begin",
        "          $display(\"SCAN chain %0d: %0d flops, %0d bits shifted through\", chain, length[chain],",
        "                   cycles - length[chain]);",
        "        end else begin",
        "          errors = errors + 1;",
        "          found = -1;",
        "          for (delay = 1; delay < cycles - 32 && found < 0; delay = delay + 1) begin",
        "            found = delay;",
        "            for (step = delay; step < cycles; step = step + 1)",
        "              if (sampled[step][chain] !== applied[step - delay][chain]) found = -1;",
        "          end",
        "          $display(\"SCAN chain %0d: %0d of %0d bits wrong at %0d flops; %s\", chain, bad,",
        "                   cycles - length[chain], length[chain],",
        "                   found < 0 ? \"no delay reproduces scan_in\" : $sformatf(\"scan_in returns after %0d cycles\", found));",
        "        end",
        "      end",
        "    end",
        "  endtask",
        "",
        "  initial begin",
        "    #1;",
        f"    shift(0, {CORE_CHAINS - 1}, {core_cycles}, 1'b0);",
        f"    judge(0, {CORE_CHAINS - 1}, {core_cycles});",
        f"    shift({APB_CHAIN}, {APB_CHAIN}, {apb_cycles}, 1'b1);",
        f"    judge({APB_CHAIN}, {APB_CHAIN}, {apb_cycles});",
        "    if (errors == 0) $display(\"SCAN PASS\");",
        "    else begin",
        "      $display(\"SCAN FAIL (%0d chains)\", errors);",
        "      $error(\"scan shift failed\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macros", nargs="+", required=True, help="simulation models of the SRAM macros")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cut-chain", type=int, help="simulate a copy with one link of this chain cut")
    arguments = parser.parse_args()
    command = os.environ.get("SIM_COMMAND")
    if not command:
        sys.exit("scan_shift: SIM_COMMAND must name the simulator run of WORK/files.f")

    os.makedirs(arguments.work, exist_ok=True)
    text, ports, cells = read_netlist(arguments.netlist)
    chains, problems = trace_chains(cells)
    for problem in problems:
        print(f"scan_shift: {problem}")
    if problems:
        sys.exit("scan_shift: FAIL (the chains cannot be traced)")
    lengths = [len(chains[chain]) for chain in range(CHAINS)]
    print("scan_shift: traced lengths " + " ".join(str(length) for length in lengths))

    netlist = arguments.netlist
    if arguments.cut_chain is not None:
        text, name = cut_link(text, cells, chains, arguments.cut_chain)
        netlist = os.path.join(arguments.work, "cut.v")
        with open(netlist, "w") as handle:
            handle.write(text)
        print(f"scan_shift: chain {arguments.cut_chain} cut at the SI pin of {name}")

    bench = os.path.join(arguments.work, "scan_shift_tb.sv")
    write_bench(bench, ports, lengths)
    with open(os.path.join(arguments.work, "files.f"), "w") as handle:
        for path in cell_models(arguments.models, arguments.work) + list(arguments.macros) + [netlist, bench]:
            handle.write(path + "\n")

    log = os.path.join(arguments.work, "sim.log")
    with open(log, "w") as handle:
        status = subprocess.call(command, shell=True, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        output = handle.read()
    for line in output.splitlines():
        if line.startswith("SCAN"):
            print(line)
    if status == 0 and "SCAN PASS" in output:
        print("scan_shift: pass")
        return
    if "SCAN" not in output:
        print("\n".join(output.splitlines()[-20:]))
    sys.exit(f"scan_shift: FAIL (exit {status}, log {log})")


if __name__ == "__main__":
    main()
