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
# Groups of steps in the background
# ----------------------------------------------------------------------------
# A group runs its steps in order in a subshell, and its counts come back
# through a file. A group that leaves no file counts as failed.
group() {
  local name=$1
  shift
  rm -f "build/ci/$name.result"
  (
    passed=0
    failed=0
    failures=()
    "$@"
    echo "$passed $failed ${failures[*]:-}" > "build/ci/$name.result"
  ) > "build/ci/${name}_group.log" 2>&1 &
  group_pids+=("$!")
  group_names+=("$name")
}

collect() {
  local index
  for index in "${!group_pids[@]}"; do
    local name=${group_names[$index]}
    wait "${group_pids[$index]}"
    cat "build/ci/${name}_group.log"
    if [ -f "build/ci/$name.result" ]; then
      read -r group_passed group_failed group_failures < "build/ci/$name.result"
      passed=$((passed + group_passed))
      failed=$((failed + group_failed))
      [ -n "${group_failures:-}" ] && failures+=($group_failures)
    else
      failed=$((failed + 1))
      failures+=("$name")
    fi
  done
  group_pids=()
  group_names=()
}
group_pids=()
group_names=()

# ----------------------------------------------------------------------------
# Function, beside synthesis and layout
# ----------------------------------------------------------------------------
# These checks need no netlist, so they run on four cores of their own while
# the layout takes eight.
function_steps() {
  step function signoff run signoff/tonale_mss.toml --only lock,design,bench,mutants,coverage -j 4 \
    --out build/signoff/ci_function
  step xprop      make xprop-sim
  step xprop_bad  make xprop-sim-selftest
  step bench_checks make sim-bench-checks
}
group function function_steps

# ----------------------------------------------------------------------------
# Synthesis and equivalence
# ----------------------------------------------------------------------------
step cells      make cells check-cells-selftest
step synth      make synth check-cells
step equivalence make equivalence

# ----------------------------------------------------------------------------
# Layout at full size
# ----------------------------------------------------------------------------
step layout     make place

# The placed layout is checked while the router runs, and the routed one by
# checks that read it side by side. Those make calls take the stage they read
# as built (-o), so that none of them sums the stage inputs again while
# another does.
placement_steps() {
  step floorplan  make -o build/pnr/repair.done check-floorplan
  step floorplan_bad make check-floorplan-selftest
  step early      signoff run signoff/tonale_mss.toml --early build/pnr/repair.def --out build/signoff/ci_early
}
group placement placement_steps
step route      make final

group route_check step route_check make -o build/pnr/final.done check-route check-route-selftest
group layout_equivalence step layout_equivalence make equivalence-layout LAYOUT_DB=build/pnr/final.odb
group scan step scan make scan-sim scan-sim-selftest SCAN_LAYOUT=build/pnr/final.odb
group shift_skew step shift_skew make check-shift-skew check-shift-skew-selftest CHECK_LAYOUT=build/pnr/final.def
group scan_enable step scan_enable make -o build/pnr/final.done final-scan-enable check-scan-enable-selftest
group spares step spares make -o build/pnr/final.done final-spares spare-report-selftest
group change step change make -o build/pnr/final.done change-selftest
step clocks     make -o build/pnr/final.done final-clocks check-clocks-selftest
collect

echo "ci: ${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
  exit 1
fi
