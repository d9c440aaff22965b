#!/usr/bin/env python3
"""Directed run of both accumulators losing their parity page, checked against the model."""

import argparse
import glob
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from model import plp_model, records  # noqa: E402
from port_trace import extract_release, read_list  # noqa: E402

MODELS = ["cells/ICGx1_ASAP7_75t_L.sv", "macros/fakeram_256x128.sv", "macros/fakeram_256x64.sv"]
BENCH = ["+incdir+tb", "tb/plp_tb_pkg.sv", "verif/plp_lost_stripes_tb.sv"]
HEADER = "lost_stripes_case.svh"
CASES = os.path.join("tests", "cases", "lost_stripes")

# Case fields that the bench drives; any other input would go unused
SUPPORTED = {"name", "run", "budget", "start_page", "die_mask", "preload", "pages", "lpn_base", "end",
             "program", "slow", "fail"}


def table_function(name, argument, table):
    lines = [f"function automatic longint {name}(input longint {argument});"]
    for key, value in sorted(table.items()):
        lines.append(f"  if ({argument} == {key}) return {value};")
    lines += ["  return 0;", "endfunction", ""]
    return lines


def render(case):
    """Inputs of the case and what the model expects of it, as declarations inside the bench."""
    unknown = set(case) - SUPPORTED
    if unknown or case.get("end", "wb_end") != "wb_end":
        sys.exit(f"lost_stripes: case {case.get('name')} has inputs that the bench does not drive: "
                 f"{sorted(unknown) or 'end ' + case['end']}")
    _, result = plp_model.run_case(case)
    program = case.get("program", {})
    fail = case.get("fail", {})
    final = result.maps[-1] if result.maps else None

    scalars = {
        "RUN_BUDGET": case["budget"],
        "RUN_START_PAGE": case.get("start_page", 0),
        "RUN_PRELOAD": case.get("preload", 0),
        "RUN_PAGES": case.get("pages", 0),
        "RUN_LPN_BASE": case.get("lpn_base", 0x1000),
        "RUN_SEED": program.get("seed", 1),
        "RUN_DATA_LOW": program.get("data", [400, 400])[0],
        "RUN_DATA_HIGH": program.get("data", [400, 400])[1],
        "RUN_PARITY_LOW": program.get("parity", [400, 400])[0],
        "RUN_PARITY_HIGH": program.get("parity", [400, 400])[1],
        "RUN_MAP_LOW": program.get("map", [400, 400])[0],
        "RUN_MAP_HIGH": program.get("map", [400, 400])[1],
        "RUN_STRIPES": len(result.stripe_sizes),
    }
    totals = result.totals()
    for name in ("data_pages", "parity_pages", "map_pages", "stripes", "stripes_lost", "map_lost", "flush_done",
                 "budget_left", "live", "map_sequence", "end_cause", "parity_lost"):
        scalars["EXPECT_" + name.upper()] = totals[name]
    scalars["EXPECT_FINAL_MAP"] = int(final is not None)
    if final is not None:
        scalars["EXPECT_FINAL_SEQUENCE"] = final.sequence
        scalars["EXPECT_MAP_COUNT"] = len(final.entries)
        scalars["EXPECT_MAP_FIRST"] = final.first_index
        scalars["EXPECT_MAP_CLOSED"] = final.stripes_closed

    lines = [f"// Written by scripts/lost_stripes.py from case {case['name']} and the model's run of it", ""]
    lines.append(f"localparam logic [63:0] RUN_DIE_MASK = 64'h{plp_model.case_die_mask(case):x};")
    for name, value in scalars.items():
        lines.append(f"localparam longint {name} = {value};")
    lines.append("")

    # Stripes hold consecutive pages of the stream
    first_page = {}
    for page in result.pages:
        if page.kind == "data":
            number = page.stripe.number
            first_page[number] = min(first_page.get(number, page.index), page.index)
    lines += table_function("run_stripe_first", "stripe", first_page)
    lines += table_function("run_stripe_size", "stripe", dict(enumerate(result.stripe_sizes)))
    slow = {int(page): cycles for page, cycles in case.get("slow", {}).items()}
    lines += table_function("run_slow_cycles", "page", slow)
    lines += table_function("run_data_fails", "page", {page: 1 for page in fail.get("data", [])})
    lines += table_function("run_parity_fails", "stripe", dict(fail.get("parity", [])))
    lines += table_function("run_map_fails", "number", dict(fail.get("map", [])))
    lost = {entry["stripe"]: 1 for entry in map(records.decode, final.entries if final else [])
            if entry["kind"] == 3 and entry["parity_lost"]}
    lines += table_function("run_stripe_lost", "stripe", lost)
    entries = dict(enumerate(f"64'h{value:016x}" for value in (final.entries if final else [])))
    lines += table_function("expect_entry", "index", entries)
    return "\n".join(lines).rstrip() + "\n", result


def write_files(work, rtl):
    """Models and RTL list from the RTL folder, then the bench with the case header's folder."""
    sources = [os.path.join(rtl, model) for model in MODELS]
    for line in read_list(os.path.join(rtl, "files.f")):
        sources.append(os.path.join(rtl, line[len("rtl/"):]) if line.startswith("rtl/") else line)
    sources += ["+incdir+" + work] + BENCH
    with open(os.path.join(work, "files.f"), "w") as handle:
        handle.write("\n".join(sources) + "\n")


def run_case(command, work, path):
    """One case: the model's header, the simulator run and its verdict."""
    with open(path) as handle:
        case = json.load(handle)
    header, result = render(case)
    with open(os.path.join(work, HEADER), "w") as handle:
        handle.write(header)
    stripes = [records.decode(entry) for entry in (result.maps[-1].entries if result.maps else [])
               if records.record_kind(entry) == 3]
    print(f"lost_stripes: case {case['name']}, model: flush done {int(result.flush_done)}, stripe records in order "
          + ", ".join(f"stripe {entry['stripe']} (parity lost {entry['parity_lost']})" for entry in stripes))

    log = os.path.join(work, case["name"] + ".log")
    with open(log, "w") as handle:
        status = subprocess.call(command, shell=True, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        output = handle.read().splitlines()
    shown = [line for line in output if line.startswith("LOST")]
    print("\n".join(shown) if shown else "\n".join(output[-20:]))

    # Only a clean finish with the pass line passes; a run that cannot build or finish fails
    if status == 0 and any(line.startswith("LOST PASS") for line in shown) \
            and not any(line.startswith("LOST FAIL") for line in shown):
        return None
    return f"{case['name']} (exit {status}, log {log})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--case", action="append", help="case file, by default every one in " + CASES)
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL under test")
    parser.add_argument("--release", help="commit whose rtl folder is taken instead of --rtl")
    arguments = parser.parse_args()
    command = os.environ.get("SIM_COMMAND")
    if not command:
        sys.exit("lost_stripes: SIM_COMMAND must name the simulator run of WORK/files.f with plp_lost_stripes_tb as its top")
    cases = arguments.case or sorted(glob.glob(os.path.join(CASES, "*.json")))
    if not cases:
        sys.exit(f"lost_stripes: no case in {CASES}")

    os.makedirs(arguments.work, exist_ok=True)
    rtl = extract_release(arguments.release, arguments.work) if arguments.release else arguments.rtl
    write_files(arguments.work, rtl)

    # One case at a time, since the header in WORK is rewritten for each
    failures = [failure for failure in (run_case(command, arguments.work, path) for path in cases) if failure]
    if failures:
        sys.exit(f"lost_stripes: FAIL on {arguments.release or rtl}: " + ", ".join(failures))
    print(f"lost_stripes: pass on {arguments.release or rtl} ({len(cases)} cases)")


if __name__ == "__main__":
    main()
