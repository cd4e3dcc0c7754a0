#!/usr/bin/env bash
# ============================================================================
# run_ci.sh : CI steps with a pass and fail count
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    echo "--- $name passed"
    passed=$((passed + 1))
  else
    echo "--- $name FAILED (last lines of $log_dir/$name.log)"
    tail -n 40 "$log_dir/$name.log"
    failed=$((failed + 1))
  fi
}

# Function checks on the sources
step function         make signoff-function
step xcheck           make xcheck
step xcheck-selftest  make xcheck-selftest
step queue-bound           make queue-bound
step queue-bound-selftest  make queue-bound-selftest

# Layout at full size, through detailed routing, fill and the GDS
step layout           make final
step eco-selftest     make eco-selftest
step early            make early
step floorplan        make check
step floorplan-bad    bash -c '! make check CHECK_CONFIG=tests/cases/floorplan_bad_settings.mk'

# Sign-off's checks of the routed layout: an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro, an unconnected supply,
# an unrouted net or a broken rule, or negative slack fails it, unless
# signoff/pending lists the miss
step layout-signoff   make signoff-layout

# Own checks of the routed netlist and database, each with its self-test
step scan-sim                make scan-sim CHECK_STAGE=final
step scan-sim-selftest       make scan-sim-selftest CHECK_STAGE=final
step equivalence             make equivalence CHECK_STAGE=final
step equivalence-selftest    make equivalence-selftest CHECK_STAGE=final
step clock-reports           make clock-reports CHECK_STAGE=final
step clock-reports-selftest  make clock-reports-selftest

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
