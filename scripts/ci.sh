#!/bin/bash
# CI steps: each one runs even when an earlier one failed; the last line counts them
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s; last lines:"
  fi
  tail -n 15 "build/ci/$name.log"
}

results=build/flow/results/ihp-sg13g2/lidar_seg/ci

step model make --no-print-directory test-model
step signoff_bench make --no-print-directory bench
step diag make --no-print-directory diag CHECKS_OUT=build/ci/diag
step drain_order make --no-print-directory drain-order drain-order-bad DRAIN_ORDER=build/ci/drain_order
step power_on make --no-print-directory power-on power-on-bad POWER_ON=build/ci/power_on
step both_copies_bad make --no-print-directory both-copies-bad BOTH_COPIES_BAD=build/ci/both_copies_bad
step flow make --no-print-directory ci-flow FLOW_VARIANT=ci
step floorplan_bad make --no-print-directory check-floorplan-bad
step signoff_early signoff run signoff/lidar_seg.toml --early "$results/3_3_place_gp.odb" --out build/signoff_early

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
