#!/usr/bin/env python3
"""Port trace of every bench run on a released RTL and on the working one, compared line by line."""

import argparse
import io
import json
import os
import shlex
import shutil
import subprocess
import sys
import tarfile

MODELS = ["cells/ICGx1_ASAP7_75t_L.sv", "macros/fakeram_256x128.sv", "macros/fakeram_256x64.sv"]
TRACER = "verif/plp_port_tracer.sv"
BENCH_LIST = "tb/bench.f"


def extract_release(commit, work):
    """The release's rtl folder, taken from git into WORK/COMMIT/rtl."""
    folder = os.path.join(work, commit)
    shutil.rmtree(folder, ignore_errors=True)
    archive = subprocess.run(["git", "archive", "--format=tar", commit, "rtl"], capture_output=True)
    if archive.returncode != 0:
        sys.exit(f"port_trace: git archive {commit} rtl failed: {archive.stderr.decode().strip()}")
    with tarfile.open(fileobj=io.BytesIO(archive.stdout)) as tar:
        tar.extractall(folder)
    return os.path.join(folder, "rtl")


def read_list(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    return [line for line in lines if line and not line.startswith(("#", "//"))]


def write_files(work, rtl):
    """Models and RTL list from the RTL folder, then the bench and the tracer."""
    sources = [os.path.join(rtl, model) for model in MODELS]
    for line in read_list(os.path.join(rtl, "files.f")):
        sources.append(os.path.join(rtl, line[len("rtl/"):]) if line.startswith("rtl/") else line)
    sources += read_list(BENCH_LIST) + [TRACER]
    with open(os.path.join(work, "files.f"), "w") as handle:
        handle.write("\n".join(sources) + "\n")


def simulate(command, work, side, run, plusargs):
    """One bench run with its trace; returns the exit status, the bench verdict and the trace's path."""
    folder = os.path.join(work, side)
    os.makedirs(folder, exist_ok=True)
    trace = os.path.join(folder, run + ".trace")
    log = os.path.join(folder, run + ".log")
    if os.path.exists(trace):
        os.remove(trace)
    arguments = " ".join(shlex.quote(word) for word in plusargs + ["+port_trace=" + trace])
    with open(log, "w") as handle:
        status = subprocess.call(command + " " + arguments, shell=True, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        output = handle.read()
    verdict = "BENCH PASS" if "BENCH PASS" in output and "BENCH FAIL" not in output else "no BENCH PASS"
    return status, verdict, trace, log


def compare(run, labels, traces):
    """The first line that differs, with the ports that differ in it; None if the traces agree."""
    with open(traces[0]) as first, open(traces[1]) as second:
        header = first.readline().split()
        if second.readline().split() != header:
            return f"PORT TRACE FAIL {run}: the traces name different ports"
        names = header[3:]
        for left, right in zip(first, second):
            if left == right:
                continue
            left_fields = left.split()
            right_fields = right.split()
            if left_fields[0] == "end" or right_fields[0] == "end" or left_fields[:3] != right_fields[:3]:
                return (f"PORT TRACE FAIL {run}: the clock edges differ, {labels[0]} has '{' '.join(left_fields[:3])}'"
                        f" where {labels[1]} has '{' '.join(right_fields[:3])}'")
            clock, edge, time = left_fields[:3]
            ports = [f"{name} {a} on {labels[0]}, {b} on {labels[1]}"
                     for name, a, b in zip(names, left_fields[3:], right_fields[3:]) if a != b]
            return f"PORT TRACE FAIL {run}: {clock} cycle {edge} at {time} ns: " + "; ".join(ports)
        left_rest = first.readline()
        right_rest = second.readline()
        if left_rest or right_rest:
            shorter = labels[0] if not left_rest else labels[1]
            return f"PORT TRACE FAIL {run}: the trace on {shorter} ends early"
    return None


def last_line(path):
    with open(path, "rb") as handle:
        handle.seek(0, os.SEEK_END)
        handle.seek(max(0, handle.tell() - 200))
        lines = handle.read().decode(errors="replace").splitlines()
    return lines[-1] if lines else ""


def trace_ends(path):
    """The tracer writes its end line only when the run finishes."""
    return last_line(path).startswith("end ")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--reference", required=True, help="commit of the released RTL")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL under test")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--keep", action="store_true", help="keep the traces of runs that agree")
    arguments = parser.parse_args()
    command = os.environ.get("SIM_COMMAND")
    if not command:
        sys.exit("port_trace: SIM_COMMAND must name the simulator run of WORK/files.f with phrae_plp_tb as its top")

    with open(arguments.design) as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]
    runs = [entry.split() + [f"+period_ns={period}"] for entry in design["bench"]["plusargs"]]
    names = [",".join(word.lstrip("+") for word in entry.split()) for entry in design["bench"]["plusargs"]]

    os.makedirs(arguments.work, exist_ok=True)
    labels = [arguments.reference, arguments.rtl]
    sources = [extract_release(arguments.reference, arguments.work), arguments.rtl]
    print(f"port_trace: {len(runs)} runs, {labels[0]} against {labels[1]}")

    # One file list at a time, since SIM_COMMAND names WORK/files.f
    results = {}
    for index, folder in enumerate(["reference", "working"]):
        write_files(arguments.work, sources[index])
        for name, plusargs in zip(names, runs):
            results[(index, name)] = simulate(command, arguments.work, folder, name, plusargs)

    failures = 0
    for name in names:
        problems = []
        traces = []
        for index, label in enumerate(labels):
            status, verdict, trace, log = results[(index, name)]
            if not os.path.exists(trace):
                problems.append(f"PORT TRACE FAIL {name}: no trace on {label} (exit {status}, log {log})")
                continue
            traces.append(trace)
            if status != 0 or verdict != "BENCH PASS" or not trace_ends(trace):
                finished = "finished" if trace_ends(trace) else "did not finish"
                problems.append(f"PORT TRACE FAIL {name}: {label} {finished} with exit {status}, {verdict} (log {log})")
        if len(traces) == 2:
            difference = compare(name, labels, traces)
            if difference:
                problems.insert(0, difference)
        if problems:
            failures += 1
            print("\n".join(problems))
            continue
        edges = last_line(traces[0]).split()
        print(f"PORT TRACE {name}: equal over {edges[1]} clk and {edges[2]} pclk edges")
        if not arguments.keep:
            for trace in traces:
                os.remove(trace)

    if failures:
        sys.exit(f"port_trace: FAIL ({failures} of {len(names)} runs, work {arguments.work})")
    print(f"port_trace: pass ({len(names)} runs)")


if __name__ == "__main__":
    main()
