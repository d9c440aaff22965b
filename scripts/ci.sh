#!/usr/bin/env bash
# CI steps: function checks beside the flow through global placement, then the early constraint check
set -uo pipefail
mkdir -p build/ci
passed=0
failed=0

known=0

# A step that fails but stands in signoff/pending under its own key is
# printed as a known miss with its log, and does not fail the run.
step() {
  local name=$1
  shift
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  elif grep -q "^$name " signoff/pending 2>/dev/null; then
    known=$((known + 1))
    echo "KNOWN MISS $name: $(grep "^$name " signoff/pending | cut -d' ' -f2- | sed 's/^ *//')"
    tail -n 10 "build/ci/$name.log"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
    tail -n 30 "build/ci/$name.log"
  fi
}

# Function checks run in the background while the layout flow runs
signoff run signoff/phrae_plp.toml --only lock,design,bench,coverage,mutants -j 4 > build/ci/function.log 2>&1 &
function_job=$!

step model python3 -m pytest -q tests
step directed make repairs repairs-case repairs-mutant-case lost-stripes lost-stripes-case queue-depth queue-depth-case gate-activity gate-activity-case peak-bench peak-power-case
step flow make global_place check-floorplan-case check-floorplan-global check-modes-case
step utilization make check-utilization-case UTILIZATION_CASE_DEF=build/phrae_plp/5_1_global.def
step spares make check-spares-case SPARES_CASE_DEF=build/phrae_plp/5_1_global.def SPARES_CASE_FLAGS=--global
step equiv_placed make equiv PLACED_NETLIST=build/phrae_plp/5_1_global.v
step early signoff run signoff/phrae_plp.toml --early build/phrae_plp/5_1_global.def

if wait "$function_job"; then
  passed=$((passed + 1))
  echo "PASS function"
else
  failed=$((failed + 1))
  echo "FAIL function"
fi
grep -E '^(PASS|FAIL|OPEN|N/A) |^ +fail |^SIGNOFF' build/ci/function.log

echo "known misses listed in signoff/pending: $known"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
