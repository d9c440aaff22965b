#!/usr/bin/env python3
"""Power of the final netlist at TT in a window of one profile, by group and by unit."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

from scan_shift import cell_models

MACROS = ["rtl/macros/fakeram_256x128.sv", "rtl/macros/fakeram_256x64.sv"]
CLOCK_GATE = "rtl/cells/ICGx1_ASAP7_75t_L.sv"
BENCH_LIST = "tb/bench.f"
QUIET_BENCH = "verif/plp_quiet_tb.sv"

# Windows in ns. The locked bench's logfull run settles its arming at 153.5 ns
# and raises power_fail at 6,714.5 ns; the full-rate window is the workload
# run's peak, as sign-off takes it.
PROFILES = {
    "quiet": {"top": "plp_quiet_tb", "plusargs": ["+period_ns=1.0"], "window": (1000.0, 21000.0)},
    "logging": {"top": "phrae_plp_tb", "plusargs": ["+test=logfull", "+period_ns=1.0"], "window": (200.0, 6700.0)},
    "full-rate": {"top": "phrae_plp_tb", "plusargs": ["+test=workload", "+period_ns=1.0"],
                  "window": (32887.0, 34946.0)},
}

GROUPS = ["clock", "sequential", "combinational", "macro"]
SIGNOFF_KEYS = {"clock": "clock_power_mw", "sequential": "sequential_power_mw",
                "combinational": "combinational_power_mw"}

NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
ROW = re.compile(r"^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+(\S+)$")
ROUTER_GROUP = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_list(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    return [line for line in lines if line and not line.startswith(("#", "//"))]


def write_files(work, netlist, models, profile):
    sources = cell_models(models, work) + [CLOCK_GATE] + MACROS + [netlist]
    sources += [QUIET_BENCH] if profile == "quiet" else read_list(BENCH_LIST)
    path = os.path.join(work, "files.f")
    with open(path, "w") as handle:
        handle.write("\n".join(sources) + "\n")
    return path


def simulate(template, work, files, profile, start_ns, end_ns):
    """One run of the profile's bench on the netlist, with the activity of the window.

    The locked bench runs on past the window and is stopped at its end, which the
    simulator reports as a nonzero exit, so those runs are judged by the bench's
    own error lines and by the activity file covering the whole window.
    """
    top = PROFILES[profile]["top"]
    activity = os.path.join(work, "activity.saif")
    if os.path.exists(activity):
        os.remove(activity)
    command = template.format(files=files, top=top, scope=f"{top}.dut", activity=activity,
                              start=round(start_ns * 1000), end=round(end_ns * 1000))
    command += " " + " ".join(shlex.quote(word) for word in PROFILES[profile]["plusargs"])
    log = os.path.join(work, "sim.log")
    with open(log, "w") as handle:
        status = subprocess.call(command, shell=True, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        output = handle.read()
    if profile == "quiet":
        for line in output.splitlines():
            if line.startswith("QUIET"):
                print(line)
        if "QUIET PASS" not in output:
            fail(f"quiet bench did not pass (exit {status}, log {log})")
        expected = f"QUIET window {start_ns:.1f} to {end_ns:.1f} ns"
        if expected not in output:
            fail(f"quiet bench window differs from {start_ns:.1f} to {end_ns:.1f} ns (log {log})")
    elif re.search(r"^(ERROR|BENCH FAIL)", output, re.M):
        fail(f"the locked bench reported an error in {profile} (exit {status}, log {log})")
    return activity


def read_activity(path, scope, window_ns):
    """Toggle rate per ps and high share of every net in the bench's instance of the design."""
    if not os.path.isfile(path):
        fail(f"activity file {path} missing")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    duration = None
    path_names = []
    nets = {}
    in_nets = False
    wanted = False
    for line in lines:
        if in_nets:
            match = NET.match(line)
            if match and wanted:
                nets[unescape(match.group(1))] = (int(match.group(5)), int(match.group(3)), int(match.group(4)))
            elif line == ")":
                in_nets = False
            continue
        match = re.match(r"^\(DURATION (\d+)\)$", line)
        if match:
            duration = int(match.group(1))
            continue
        match = re.match(r"^\(INSTANCE (\S+)$", line)
        if match:
            path_names.append(unescape(match.group(1)))
            continue
        if line == "(NET":
            in_nets = True
            wanted = ".".join(path_names) == scope
            continue
        if line == ")" and path_names:
            path_names.pop()
    if duration is None or not nets:
        fail(f"activity file {path} not parsed: no duration or no nets under {scope}")
    expected = round((window_ns[1] - window_ns[0]) * 1000)
    if duration != expected:
        fail(f"activity file {path} covers {duration} ps, the window is {expected} ps")
    unknown = [name for name, (_, _, unknown_ps) in nets.items() if unknown_ps > 0]
    return duration, nets, unknown


def write_activity(path, duration, nets):
    with open(path, "w") as handle:
        for name, (toggles, high, _) in sorted(nets.items()):
            key = name.replace("\\", "\\\\").replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")
            handle.write(f'set "net_activity({key})" {{{toggles / duration:.9g} {high / duration:.9g}}}\n')


def run_router(command, work, environment):
    log = os.path.join(work, "router.log")
    with open(log, "w") as handle:
        status = subprocess.call(f"{command} scripts/armed_power.tcl", shell=True, stdout=handle,
                                 stderr=subprocess.STDOUT, env=environment)
    if status != 0:
        fail(f"router ended with exit {status} (log {log})")
    return log


def read_router(log, instances_path):
    """Router's groups, the classes of the cells, and each cell's power in W."""
    router = {}
    classes = {}
    activity_line = None
    with open(log) as handle:
        for line in handle:
            match = ROUTER_GROUP.match(line)
            if match:
                router[match.group(1).lower()] = [float(value) for value in match.groups()[1:]]
                continue
            if line.startswith("CLASS "):
                kind, name = line.split(None, 2)[1:]
                name = unescape(name.strip())
                if kind in ("clock", "macro") or name not in classes:
                    classes[name] = kind
            elif line.startswith("ACTIVITY pins"):
                activity_line = line.strip()
    if "total" not in router:
        fail(f"router log {log} has no power report")
    if activity_line is None:
        fail(f"router log {log} does not say how many pins took the activity")
    if not os.path.isfile(instances_path):
        fail(f"cell power report {instances_path} missing")
    cells = {}
    with open(instances_path) as handle:
        for line in handle:
            match = ROW.match(line)
            if match:
                cells[unescape(match.group(5))] = [float(value) for value in match.groups()[:4]]
    if not cells:
        fail(f"cell power report {instances_path} not parsed")
    return router, classes, cells, activity_line


def summarize(classes, cells):
    """Groups and units in mW, with internal, switching, leakage and total."""
    groups = {group: [0.0] * 4 for group in GROUPS}
    units = {}
    for name, values in cells.items():
        kind = classes.get(name, "combinational")
        group = {"register": "sequential"}.get(kind, kind)
        unit = name.split("/", 1)[0] if "/" in name else "top"
        unit_groups = units.setdefault(unit, {group: 0.0 for group in GROUPS})
        unit_groups[group] += values[3] * 1e3
        for index in range(4):
            groups[group][index] += values[index] * 1e3
    return groups, units


def print_tables(profile, window, groups, units, router):
    print(f"armed power at TT, {profile} window {window[0]:.1f} to {window[1]:.1f} ns")
    print(f"{'group':<15}{'internal':>11}{'switching':>11}{'leakage':>11}{'total mW':>11}")
    for group in GROUPS:
        print(f"{group:<15}" + "".join(f"{value:>11.4f}" for value in groups[group]))
    cells = [sum(groups[group][index] for group in GROUPS[:3]) for index in range(4)]
    print(f"{'standard cells':<15}" + "".join(f"{value:>11.4f}" for value in cells))
    print(f"standard-cell leakage {cells[2]:.4f} mW")
    print("router's own groups (mW): " + ", ".join(
        f"{name} {values[3] * 1e3:.4f}" for name, values in router.items()))
    print()
    print(f"{'unit':<18}" + "".join(f"{group:>15}" for group in GROUPS) + f"{'cells mW':>15}")
    order = sorted(units, key=lambda unit: -sum(units[unit][group] for group in GROUPS[:3]))
    for unit in order:
        row = units[unit]
        print(f"{unit:<18}" + "".join(f"{row[group]:>15.4f}" for group in GROUPS)
              + f"{sum(row[group] for group in GROUPS[:3]):>15.4f}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--profile", choices=sorted(PROFILES), required=True)
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the same layout")
    parser.add_argument("--spef", required=True, help="TT parasitics of the same layout")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--activity", help="use this activity file instead of simulating")
    parser.add_argument("--reference", help="sign-off report.json of the same window to compare the groups with")
    parser.add_argument("--tolerance", type=float, default=2.0, help="percent, for --reference")
    parser.add_argument("--json", help="write the figures here")
    parser.add_argument("--max", type=float, help="mW, bound on the standard cells' power")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    window = PROFILES[arguments.profile]["window"]
    started = time.time()

    if arguments.activity:
        activity = arguments.activity
    else:
        template = os.environ.get("ARMED_POWER_SIM")
        if not template:
            fail("ARMED_POWER_SIM, the simulator's command, is not set")
        files = write_files(arguments.work, arguments.netlist, arguments.models, arguments.profile)
        activity = simulate(template, arguments.work, files, arguments.profile, *window)
    simulated = time.time()

    top = PROFILES[arguments.profile]["top"]
    duration, nets, unknown = read_activity(activity, f"{top}.dut", window)
    if unknown:
        fail(f"{len(unknown)} nets are unknown for part of the window, such as {unknown[0]}")
    activity_tcl = os.path.join(arguments.work, "activity.tcl")
    write_activity(activity_tcl, duration, nets)
    print(f"activity of {len(nets)} nets over {duration / 1000:.1f} ns")

    router_command = os.environ.get("ARMED_POWER_ROUTER")
    if not router_command:
        fail("ARMED_POWER_ROUTER, the router's command, is not set")
    instances = os.path.join(arguments.work, "instances.rpt")
    if os.path.exists(instances):
        os.remove(instances)
    environment = dict(os.environ, ARMED_POWER_DEF=arguments.def_path, ARMED_POWER_SPEF=arguments.spef,
                       ARMED_POWER_ACTIVITY=activity_tcl, ARMED_POWER_INSTANCES=instances)
    log = run_router(router_command, arguments.work, environment)
    router, classes, cells, activity_line = read_router(log, instances)
    match = re.match(r"ACTIVITY pins (\d+), nets without activity (\d+)", activity_line)
    if not match or int(match.group(2)) != 0:
        fail(f"not every net took an activity: {activity_line}")
    finished = time.time()

    groups, units = summarize(classes, cells)
    standard = print_tables(arguments.profile, window, groups, units, router)
    print(f"\n{activity_line}, {len(cells)} cells")
    print(f"run time: simulation {simulated - started:.0f} s, power {finished - simulated:.0f} s")

    figures = {
        "profile": arguments.profile,
        "window_ns": list(window),
        "groups_mw": {group: dict(zip(["internal", "switching", "leakage", "total"], groups[group]))
                      for group in GROUPS},
        "standard_cells_mw": standard[3],
        "standard_cell_leakage_mw": standard[2],
        "units_mw": units,
        "router_groups_mw": {name: values[3] * 1e3 for name, values in router.items()},
    }
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(figures, handle, indent=1)

    if arguments.reference:
        if not os.path.isfile(arguments.reference):
            fail(f"sign-off report {arguments.reference} missing")
        with open(arguments.reference) as handle:
            reference = json.load(handle).get("figures", {})
        print(f"\n{'group':<15}{'sign-off mW':>13}{'script mW':>13}{'difference':>12}")
        worst = 0.0
        for group, key in SIGNOFF_KEYS.items():
            if key not in reference:
                fail(f"sign-off report {arguments.reference} has no {key}")
            expected = reference[key]
            difference = 100.0 * (groups[group][3] - expected) / expected
            worst = max(worst, abs(difference))
            print(f"{group:<15}{expected:>13.4f}{groups[group][3]:>13.4f}{difference:>11.2f}%")
        if worst > arguments.tolerance:
            fail(f"{arguments.profile}: a group differs from sign-off by {worst:.2f}%, more than {arguments.tolerance}%")
        print(f"PASS  {arguments.profile}: every group within {arguments.tolerance}% of sign-off")

    if arguments.max is not None:
        if standard[3] > arguments.max:
            fail(f"{arguments.profile}: standard cells take {standard[3]:.3f} mW, more than {arguments.max:.3f} mW")
        print(f"PASS  {arguments.profile}: standard cells take {standard[3]:.3f} mW, at most {arguments.max:.3f} mW")


if __name__ == "__main__":
    main()
