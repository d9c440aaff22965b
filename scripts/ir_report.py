#!/usr/bin/env python3
"""Static IR drop of the last sign-off run, scaled to 1.25 times the workload power."""

import argparse
import csv
import json
import math
import sys
from pathlib import Path

# Static drop is linear in current, so it scales with power
POWER_SCALE = 1.25
LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")

# Assumed SRAM power: eight 256x128 banks at 2.6 mW, four 256x64 banks at 1.5 mW
ASSUMED_SRAM_MW = 8 * 2.6 + 4 * 1.5


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if value is None:
        raise SystemExit(f"the run has no figure {name}")
    return float(value)


def rail_drop_mv(path, supply_mv, ground):
    """Worst drop of one rail in mV, from the voltage at each node."""
    worst = None
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        column = next((name for name in rows.fieldnames if name.lower().startswith("volt")), None)
        if column is None:
            raise SystemExit(f"{path} has no voltage column: {rows.fieldnames}")
        for row in rows:
            volts = float(row[column])
            drop = volts * 1000 if ground else supply_mv - volts * 1000
            worst = drop if worst is None else max(worst, drop)
    if worst is None:
        raise SystemExit(f"{path} holds no nodes")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="output folder of the sign-off run")
    args = parser.parse_args()

    run = Path(args.run)
    report_file = run / "report.json"
    if not report_file.exists():
        raise SystemExit(f"no sign-off report in {run}")
    report = json.loads(report_file.read_text())

    power_mw = figure(report, "power_mw")
    drop_pct = figure(report, "ir_drop_pct")
    drop_mv = figure(report, "ir_drop_mv")
    if drop_pct <= 0 or math.isnan(drop_pct):
        raise SystemExit(f"no usable drop in the run: {drop_pct}%")
    supply_mv = drop_mv * 100 / drop_pct

    print(f"Workload power {power_mw:.2f} mW, supply {supply_mv:.0f} mV, "
          f"scaled to {POWER_SCALE} times ({power_mw * POWER_SCALE:.2f} mW)")
    print("Estimate: the SRAM power is assumed (2.6 mW for each 256x128 bank and 1.5 mW "
          "for each 256x64 bank, each accessed every cycle), not taken from a model.")
    sram_mw = report.get("figures", {}).get("macro_power_mw")
    if sram_mw is None:
        print("The run gives no SRAM power figure, so the double count below cannot be sized.")
    else:
        extra_mw = float(sram_mw) - ASSUMED_SRAM_MW
        share = extra_mw / power_mw
        print(f"Sign-off counts each SRAM's Liberty internal power and then adds the assumed power, "
              f"so its SRAM share is {float(sram_mw):.1f} mW against the {ASSUMED_SRAM_MW:.1f} mW assumed.")
        print(f"The drop below is pessimistic by {extra_mw:.1f} mW of SRAM power, {100 * share:.0f}% "
              f"of the workload power. Drop is linear in current, so if the worst node follows the "
              f"total, about {100 * share:.0f}% of each drop comes from the double count.")
    print()
    print(f"{'rail':<5} {'drop_mV':>8} {'drop_pct':>9} {'scaled_pct':>11} {'limit_pct':>10}  result")
    failed = False
    for rail in RAILS:
        voltages = run / "ir" / f"{rail}.voltage.csv"
        if not voltages.exists():
            print(f"{rail:<5} no node voltages in {voltages}: FAIL")
            failed = True
            continue
        rail_mv = rail_drop_mv(voltages, supply_mv, ground=(rail == "VSS"))
        rail_pct = 100 * rail_mv / supply_mv
        scaled_pct = rail_pct * POWER_SCALE
        passed = scaled_pct <= LIMIT_PCT
        failed |= not passed
        print(f"{rail:<5} {rail_mv:8.2f} {rail_pct:9.3f} {scaled_pct:11.3f} {LIMIT_PCT:10.1f}  "
              f"{'PASS' if passed else 'FAIL'}")
    print()
    print(f"Sign-off's own figure: {drop_pct:.3f}% at the workload power, "
          f"{drop_pct * POWER_SCALE:.3f}% scaled")
    if sram_mw is not None:
        print(f"Without the double count: about {drop_pct * POWER_SCALE * (1 - share):.2f}% scaled "
              f"(estimate; the pass or fail above stays on the counted figure)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
