#!/usr/bin/env bash
# Project test run
# Runs every check of the continuous integration in turn, goes on after a failure, and closes with
# one line of counts.
set -u
cd "$(dirname "$0")/.."

checks=(
  model-check
  bench-slice
  function-4tap
  latency
  xreset
  ci-flow
  vpp_slice-floorplan-check
  flow-cases
  equiv-slice
  signoff-early-slice
  signoff-early-top
  signoff-function-slice
  signoff-function-top
  own-cases
  function-eco
  arvensis_vpp-eco-final
  eco-cases
  vpp_slice-eco-equiv
  scan-capture
)
[ $# -gt 0 ] && checks=("$@")

logs=${TEST_LOGS:-build/test-logs}
mkdir -p "$logs"
passed=0
failed=0
failures=()
for check in "${checks[@]}"; do
  start=$(date +%s)
  echo "=== $check"
  if make --no-print-directory "$check" > "$logs/$check.log" 2>&1; then
    passed=$((passed + 1))
    verdict=passed
  else
    failed=$((failed + 1))
    failures+=("$check")
    verdict=FAILED
  fi
  tail -n 6 "$logs/$check.log" | sed 's/^/    /'
  echo "=== $check $verdict in $(( $(date +%s) - start )) s"
done

[ ${#failures[@]} -gt 0 ] && echo "failed checks: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
