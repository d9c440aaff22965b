#!/usr/bin/env python3
"""Directed runs of release 4.3's repairs: each must pass on the working RTL and fail on release 4.2's."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from port_trace import extract_release, read_list  # noqa: E402

MODELS = ["cells/ICGx1_ASAP7_75t_L.sv", "macros/fakeram_256x128.sv", "macros/fakeram_256x64.sv"]
LISTS = os.path.join("tests", "cases", "repairs", "*.tsv")


def read_cases(pattern):
    """Rows of case, bench top, bench file, plusargs and the failure expected of release 4.2."""
    cases = []
    for path in sorted(glob.glob(pattern)):
        for number, line in enumerate(open(path), 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"repairs: {path}:{number}: five tab-separated fields expected, {len(fields)} found")
            name, top, bench, plusargs, release_fail = fields
            cases.append({"name": name, "top": top, "bench": bench, "plusargs": plusargs.split(),
                          "release_fail": release_fail, "list": os.path.basename(path)})
    if not cases:
        sys.exit(f"repairs: no case found in {pattern}")
    return cases


def write_files(work, rtl, bench):
    sources = [os.path.join(rtl, model) for model in MODELS]
    for line in read_list(os.path.join(rtl, "files.f")):
        sources.append(os.path.join(rtl, line[len("rtl/"):]) if line.startswith("rtl/") else line)
    sources += ["+incdir+tb", "tb/plp_tb_pkg.sv", bench]
    path = os.path.join(work, os.path.basename(bench) + ".f")
    with open(path, "w") as handle:
        handle.write("\n".join(sources) + "\n")
    return path


def run(command_template, work, rtl, case):
    """One case; returns the verdict line the bench printed and the log's path."""
    files = write_files(work, rtl, case["bench"])
    command = command_template.format(files=shlex.quote(files), top=case["top"])
    arguments = " ".join(shlex.quote(word) for word in ["+case=" + case["name"], "+period_ns=1.0"] + case["plusargs"])
    log = os.path.join(work, case["name"] + ".log")
    with open(log, "w") as handle:
        status = subprocess.call(command + " " + arguments, shell=True, stdout=handle, stderr=subprocess.STDOUT)
    lines = [line.strip() for line in open(log, errors="replace") if line.startswith("REPAIR ")]
    own = [line for line in lines if re.match(rf"REPAIR (PASS|FAIL) {re.escape(case['name'])}\b", line)]
    return status, own, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--release", help="commit whose RTL must fail every case")
    parser.add_argument("--cases", default=LISTS)
    parser.add_argument("--rtl", default="rtl", help="RTL folder to run when no release is named")
    arguments = parser.parse_args()

    command_template = os.environ.get("SIM_COMMAND")
    if not command_template or "{files}" not in command_template or "{top}" not in command_template:
        sys.exit("repairs: SIM_COMMAND with {files} and {top} is not set")
    os.makedirs(arguments.work, exist_ok=True)
    rtl = extract_release(arguments.release, arguments.work) if arguments.release else arguments.rtl
    cases = read_cases(arguments.cases)

    failures = 0
    for case in cases:
        status, own, log = run(command_template, arguments.work, rtl, case)
        passed = status == 0 and len(own) == 1 and own[0].startswith("REPAIR PASS")
        failed = len(own) == 1 and own[0].startswith("REPAIR FAIL")
        if arguments.release:
            # The failure must be the one the case was written for, not a crash or a hang of the bench
            expected = failed and case["release_fail"] in own[0]
            print(f"{'ok  ' if expected else 'FAIL'}  {case['name']} on {arguments.release}: "
                  f"{own[0] if own else f'no verdict (exit {status}), log {log}'}")
            failures += not expected
        else:
            print(f"{'ok  ' if passed else 'FAIL'}  {case['name']}: "
                  f"{own[0] if own else f'no verdict (exit {status}), log {log}'}")
            failures += not passed

    side = f"release {arguments.release}" if arguments.release else (
        "the working RTL" if arguments.rtl == "rtl" else arguments.rtl)
    if failures:
        print(f"repairs: {failures} of {len(cases)} cases did not behave as expected on {side}")
        sys.exit(1)
    print(f"repairs: {len(cases)} of {len(cases)} cases as expected on {side}")


if __name__ == "__main__":
    main()
