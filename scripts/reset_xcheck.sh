#!/usr/bin/env bash
# Four-state reset simulation of phrae_plp
#
# Usage: reset_xcheck.sh WORK_DIR [RTL_DIR]
# SIM_COMMAND is the simulator command line that runs WORK_DIR/files.f with
# reset_xcheck_tb as its top; the Makefile sets it.
set -euo pipefail

work=$1
rtl=${2:-rtl}
: "${SIM_COMMAND:?SIM_COMMAND must name the simulator run}"
mkdir -p "$work"

# Cell and macro models first, then the RTL list, all taken from RTL_DIR
{
  echo "$rtl/cells/ICGx1_ASAP7_75t_L.sv"
  echo "$rtl/macros/fakeram_256x128.sv"
  echo "$rtl/macros/fakeram_256x64.sv"
  grep -v -e '^[[:space:]]*$' -e '^[[:space:]]*#' -e '^[[:space:]]*//' rtl/files.f | sed "s|^rtl/|$rtl/|"
  echo tb/reset_xcheck_tb.sv
} > "$work/files.f"

status=0
$SIM_COMMAND > "$work/sim.log" 2>&1 || status=$?
grep '^XCHECK' "$work/sim.log" || true

# Only a clean finish with the pass line passes; a run that stops early fails
if [ "$status" -eq 0 ] && grep -q '^XCHECK PASS' "$work/sim.log"; then
  echo "reset-xcheck: pass"
  exit 0
fi
if ! grep -q '^XCHECK' "$work/sim.log"; then
  tail -n 20 "$work/sim.log"
fi
echo "reset-xcheck: FAIL (exit $status, log $work/sim.log)"
exit 1
