#!/usr/bin/env bash
# ============================================================================
# run_ci.sh : CI steps with a pass and fail count
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.status
start=$(date +%s)

# A step runs in the background and leaves its exit status in a file. The
# steps of a chain run one after the other inside one background job.
chain() {
  local name
  for name in "$@"; do
    local command=${commands[$name]}
    if bash -c "$command" >"$log_dir/$name.log" 2>&1; then
      echo 0 >"$log_dir/$name.status"
    else
      echo 1 >"$log_dir/$name.status"
    fi
  done
}

declare -A commands=(
  [function]="make signoff-function"
  [eco3-function]="make eco3-function"
  [eco3-bench-selftest]="make eco3-bench-selftest"
  [xcheck]="make xcheck"
  [xcheck-selftest]="make xcheck-selftest"
  [queue-bound]="make queue-bound"
  [queue-bound-selftest]="make queue-bound-selftest"
  [layout]="make final"
  [eco-selftest]="make eco-selftest"
  [early]="make early"
  [floorplan]="make check"
  [floorplan-bad]="! make check CHECK_CONFIG=tests/cases/floorplan_bad_settings.mk"
  [layout-signoff]="make signoff-layout"
  [scan-sim]="make scan-sim CHECK_STAGE=final"
  [scan-sim-selftest]="make scan-sim-selftest CHECK_STAGE=final"
  [equivalence]="make equivalence CHECK_STAGE=final"
  [equivalence-selftest]="make equivalence-selftest CHECK_STAGE=final"
  [clock-reports]="make clock-reports CHECK_STAGE=final"
  [clock-reports-selftest]="make clock-reports-selftest"
)

# Function checks on the sources and on ECO 3's patched copy, beside the
# layout at full size through detailed routing, fill and the GDS
chain function xcheck xcheck-selftest queue-bound queue-bound-selftest eco3-function eco3-bench-selftest &
chain layout &
wait

# Sign-off's checks of the routed layout: an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro, an unconnected supply,
# an unrouted net or a broken rule, or negative slack fails it, unless
# signoff/pending lists the miss. The checks of the placed design and the
# own checks of the routed netlist and database run beside it, each with
# its self-test. They need the layout, so a failed layout fails them too.
chain layout-signoff &
chain eco-selftest early floorplan floorplan-bad &
chain scan-sim scan-sim-selftest equivalence equivalence-selftest clock-reports clock-reports-selftest &
wait

# Results in the order of the list above
passed=0
failed=0
for name in function xcheck xcheck-selftest queue-bound queue-bound-selftest eco3-function eco3-bench-selftest layout \
            layout-signoff eco-selftest early floorplan floorplan-bad \
            scan-sim scan-sim-selftest equivalence equivalence-selftest clock-reports clock-reports-selftest; do
  echo "=== $name: ${commands[$name]}"
  if [ "$(cat "$log_dir/$name.status" 2>/dev/null)" = 0 ]; then
    echo "--- $name passed"
    passed=$((passed + 1))
  else
    echo "--- $name FAILED (last lines of $log_dir/$name.log)"
    tail -n 40 "$log_dir/$name.log" 2>/dev/null || echo "no log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed in $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ]
