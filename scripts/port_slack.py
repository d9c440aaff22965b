#!/usr/bin/env python3
"""Hold the ready and valid outputs' arrival at SS in the views' read-back to a reference release's."""

import argparse
import json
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


def design_period(path):
    """The functional clk period of the design, in ps."""
    for clock in json.loads(Path(path).read_text())["clocks"]:
        if clock["port"] == "clk":
            return 1000.0 * clock["period_ns"]
    sys.exit(f"port_slack: no clk in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="read-back table of the reference release")
    parser.add_argument("--reference-period", type=float, required=True, help="clk period of the reference table, ps")
    parser.add_argument("--period", type=float, help="clk period of this table, ps (default: design.json's)")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--label", default="reference")
    parser.add_argument("table", help="read-back table of this layout (slacks_CORNER.tsv)")
    args = parser.parse_args()

    # An output's arrival counted from the budget's reference is the period
    # less uncertainty, budget and slack, and only the period differs
    # between the two tables.
    period = args.period if args.period is not None else design_period(args.design)
    reference = read_slacks(args.reference)
    current = read_slacks(args.table)
    later = []
    print(f"clk period: {args.label} {args.reference_period:g} ps, now {period:g} ps")
    print(f"{'port':14s} {'slack ' + args.label:>18s} {'slack now':>10s} {'arrival change':>15s}")
    for port in PORTS:
        if port not in reference or port not in current:
            sys.exit(f"port_slack: no setup slack for {port} in both tables")
        change = (period - args.reference_period) - (current[port] - reference[port])
        print(f"{port:14s} {reference[port]:+18.1f} {current[port]:+10.1f} {change:+15.1f}")
        if change > 0:
            later.append(port)
    if later:
        print(f"FAIL  {len(later)} of {len(PORTS)} ready and valid outputs arrive later than in {args.label}: "
              + ", ".join(later))
        return 1
    print(f"PASS  every ready and valid output arrives no later than in {args.label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
