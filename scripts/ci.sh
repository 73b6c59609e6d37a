#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous-integration steps of Tonale-MSS
# ============================================================================
# Runs every step even after a failure, so one run shows all that is broken,
# and ends with one line that counts the steps.

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "ci: step $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: step $name FAILED in $((SECONDS - started)) s, last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log"
  fi
}

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
step function signoff run signoff/tonale_mss.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_function
step xprop      make xprop-sim
step xprop_bad  make xprop-sim-selftest

# ----------------------------------------------------------------------------
# Synthesis and equivalence
# ----------------------------------------------------------------------------
step cells      make cells check-cells-selftest
step synth      make synth check-cells
step equivalence make equivalence

# ----------------------------------------------------------------------------
# Layout at full size
# ----------------------------------------------------------------------------
step layout     make place PNR_THREADS=8
step floorplan  make check-floorplan
step floorplan_bad make check-floorplan-selftest
step early      signoff run signoff/tonale_mss.toml --early build/pnr/repair.def --out build/signoff/ci_early
step route      make final PNR_THREADS=8
step route_check make check-route check-route-selftest
step layout_equivalence make equivalence-layout LAYOUT_DB=build/pnr/final.odb
step scan       make scan-sim scan-sim-selftest SCAN_LAYOUT=build/pnr/final.odb
step shift_skew make check-shift-skew check-shift-skew-selftest CHECK_LAYOUT=build/pnr/final.def
step clocks     make final-clocks check-clocks-selftest

echo "ci: ${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
  exit 1
fi
