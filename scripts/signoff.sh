#!/bin/bash
# make signoff: the sign-off command on the final layout, then the project's own checks
cd "$(dirname "$0")/.."
jobs=${NUM_CORES:-8}
mkdir -p build/checks
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "build/checks/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s; last lines:"
  fi
  tail -n 15 "build/checks/$name.log"
}

# sign-off holds the committed views to the ones built here
step handoff make --no-print-directory handoff
step signoff signoff run signoff/lidar_seg.toml -j "$jobs" --out build/signoff
step handoff_read make --no-print-directory handoff-read
step handoff_pair make --no-print-directory handoff-pair
step targets make --no-print-directory check-final
step scan_shift make --no-print-directory scan-shift
step xcheck make --no-print-directory xcheck
step trunk_report make --no-print-directory trunk-report
step clock_slew make --no-print-directory clock-slew
step port_clocks make --no-print-directory port-clocks
step power_corners make --no-print-directory power-corners POWER_THREADS="$jobs"

# each own check fails on its planted fault
step handoff_read_bad make --no-print-directory handoff-read-bad
step handoff_pair_bad make --no-print-directory handoff-pair-bad
step scan_shift_bad make --no-print-directory scan-shift-bad
step xcheck_bad make --no-print-directory xcheck-bad
step trunk_report_bad make --no-print-directory trunk-report-bad
step clock_slew_bad make --no-print-directory clock-slew-bad
step port_clocks_bad make --no-print-directory port-clocks-bad
step power_corners_bad make --no-print-directory power-corners-bad POWER_THREADS="$jobs"

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
