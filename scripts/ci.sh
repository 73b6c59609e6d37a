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
# Function, beside synthesis and layout
# ----------------------------------------------------------------------------
# These checks need no netlist, so they run on four cores of their own while
# the layout takes eight. Their counts come back through a file, and a group
# that leaves none counts as failed.
rm -f build/ci/function.result
(
  step function signoff run signoff/tonale_mss.toml --only lock,design,bench,mutants,coverage -j 4 \
    --out build/signoff/ci_function
  step xprop      make xprop-sim
  step xprop_bad  make xprop-sim-selftest
  echo "$passed $failed ${failures[*]:-}" > build/ci/function.result
) > build/ci/function_group.log 2>&1 &
function_group=$!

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

wait "$function_group"
cat build/ci/function_group.log
if [ -f build/ci/function.result ]; then
  read -r group_passed group_failed group_failures < build/ci/function.result
  passed=$((passed + group_passed))
  failed=$((failed + group_failed))
  [ -n "${group_failures:-}" ] && failures+=($group_failures)
else
  failed=$((failed + 1))
  failures+=("function_group")
fi

echo "ci: ${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
  exit 1
fi
