#!/usr/bin/env python3
"""Hold the ready and valid outputs' setup slack in the views' read-back to a reference release's."""

import argparse
import sys
from pathlib import Path

PORTS = ["wb_tready", "delta_ready"] + [f"cp{port}_ready" for port in range(4)] + [f"eg{port}_valid" for port in range(4)]


def read_slacks(path):
    """Setup and hold slack of each port, in ps, from a read-back table."""
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split("\t")
        if len(words) != 3:
            sys.exit(f"port_slack: {path}:{number}: cannot read '{line}'")
        if words[1] == "none":
            continue
        try:
            slacks[words[0]] = float(words[1])
        except ValueError:
            sys.exit(f"port_slack: {path}:{number}: cannot read the setup slack in '{line}'")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="read-back table of the reference release")
    parser.add_argument("--label", default="reference")
    parser.add_argument("table", help="read-back table of this layout (slacks_CORNER.tsv)")
    args = parser.parse_args()

    reference = read_slacks(args.reference)
    current = read_slacks(args.table)
    worse = []
    print(f"{'port':14s} {args.label:>10s} {'now':>10s} {'change':>8s}")
    for port in PORTS:
        if port not in reference or port not in current:
            sys.exit(f"port_slack: no setup slack for {port} in both tables")
        change = current[port] - reference[port]
        print(f"{port:14s} {reference[port]:+10.1f} {current[port]:+10.1f} {change:+8.1f}")
        if change < 0:
            worse.append(port)
    if worse:
        print(f"FAIL  {len(worse)} of {len(PORTS)} ready and valid outputs have less setup slack than {args.label}: "
              + ", ".join(worse))
        return 1
    print(f"PASS  every ready and valid output keeps at least the setup slack of {args.label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
