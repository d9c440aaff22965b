#!/usr/bin/env python3
"""Clock gates that pass edges in the quiet window, from the simulator's log of the quiet bench."""

import argparse
import re
import sys

LINE = re.compile(r"^GATE (\S+) edges (\d+)$")
QUIET_TOP = "plp_quiet_tb.dut."
SUFFIX = ".u_gate_activity"

# The status image is taken at each handshake round while armed; every
# other gate must stay shut while nothing moves
OPEN_SHARE = {"u_cdc.u_image_gate": 0.05}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--gates", type=int, default=42, help="gates the RTL holds")
    arguments = parser.parse_args()
    try:
        with open(arguments.log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"gate_activity: FAIL cannot read {arguments.log}: {error}")
    if "QUIET PASS" not in lines:
        sys.exit(f"gate_activity: FAIL the quiet bench did not pass ({arguments.log})")
    counts = {}
    for line in lines:
        found = LINE.match(line)
        if found:
            name = found.group(1).replace(QUIET_TOP, "").replace(SUFFIX, "")
            counts[name] = int(found.group(2))
    if len(counts) != arguments.gates:
        sys.exit(f"gate_activity: FAIL {len(counts)} gates reported, {arguments.gates} expected")
    failed = 0
    for name, edges in sorted(counts.items()):
        limit = int(OPEN_SHARE.get(name, 0.0) * arguments.cycles)
        verdict = "ok" if edges <= limit else "FAIL"
        failed += verdict == "FAIL"
        if edges or verdict == "FAIL":
            print(f"{verdict:4}  {name}: {edges} edges of {arguments.cycles}, at most {limit}")
    if failed:
        print(f"gate_activity: FAIL {failed} gates open in the quiet window")
        return 1
    print(f"gate_activity: pass ({len(counts)} gates, {sum(1 for edges in counts.values() if edges == 0)} shut)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
