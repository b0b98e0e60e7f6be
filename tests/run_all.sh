#!/usr/bin/env bash
# Project test run
# Runs every check of the continuous integration, goes on after a failure, and closes with one line
# of counts. Checks named on the command line run one after the other. Without names the checks run
# in four lanes side by side, and a lane entry @CHECK waits for that check of another lane.
set -u
cd "$(dirname "$0")/.."

# The top's function sign-off, the longest check, alone
top_lane=(
  signoff-function-top
)

# Other checks that build only benches of their own
bench_lane=(
  signoff-function-slice
  function-4tap
  own-cases
  bench-slice
  latency
  xreset
  eco-cases
  model-check
)

# The layout builds, each after the one it starts from, and the checks that need the final netlists
# Checks that synthesize the top on placeholder views run before ci-final synthesizes it on the
# slice's own views.
flow_lane=(
  ci-flow
  signoff-early-top
  ci-final
  mbist
  scan-capture
)

# Checks of the placed slice, beside the later builds
# Their make calls refresh the stage keys up to placement while the flow lane's calls do too, and
# build no stage.
placed_lane=(
  @ci-flow
  vpp_slice-floorplan-check
  flow-cases
  equiv-slice
  signoff-early-slice
)

logs=${TEST_LOGS:-build/test-logs}
mkdir -p "$logs"
verdicts=$(mktemp -d)
trap 'rm -rf "$verdicts"' EXIT

# Wait for a check of another lane, and fail if it failed
wait_for() {
  [[ " ${checks[*]} " == *" $1 "* ]] || { echo "run_all: no check $1 to wait for"; return 1; }
  until grep -Eq "^$1 (passed|FAILED)$" "$verdicts"/* 2>/dev/null; do sleep 5; done
  grep -Fqx "$1 passed" "$verdicts"/*
}

# Run checks in turn, each verdict to a file of the lane
# A check's closing lines and verdict print as one block, so that the lanes do not mix them. After a
# failed wait the lane's later checks fail unrun, so that no two lanes build one stage.
run_lane() {
  local lane=$1
  shift
  local check start verdict blocked=""
  for check in "$@"; do
    if [[ $check == @* ]]; then
      wait_for "${check#@}" || blocked=${check#@}
      continue
    fi
    if [ -n "$blocked" ]; then
      echo "$check FAILED" >> "$verdicts/$lane"
      echo "=== $check FAILED, not run because $blocked failed"
      continue
    fi
    start=$(date +%s)
    echo "=== $check"
    if make --no-print-directory "$check" > "$logs/$check.log" 2>&1; then
      verdict=passed
    else
      verdict=FAILED
    fi
    echo "$check $verdict" >> "$verdicts/$lane"
    printf '%s\n=== %s %s in %s s\n' "$(tail -n 6 "$logs/$check.log" | sed 's/^/    /')" \
      "$check" "$verdict" "$(( $(date +%s) - start ))"
  done
}

started=$(date +%s)
if [ $# -gt 0 ]; then
  checks=("$@")
  run_lane named "$@"
else
  checks=()
  for check in "${top_lane[@]}" "${bench_lane[@]}" "${flow_lane[@]}" "${placed_lane[@]}"; do
    [[ $check == @* ]] || checks+=("$check")
  done
  echo "run_all: ${#checks[@]} checks in four lanes side by side"
  run_lane top "${top_lane[@]}" &
  run_lane bench "${bench_lane[@]}" &
  run_lane flow "${flow_lane[@]}" &
  run_lane placed "${placed_lane[@]}" &
  wait
fi

# Count every check, and one that left no verdict as failed
passed=0
failed=0
failures=()
for check in "${checks[@]}"; do
  if grep -Fqx "$check passed" "$verdicts"/* 2>/dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$check")
  fi
done

echo "run_all: ${#checks[@]} checks in $(( $(date +%s) - started )) s"
[ ${#failures[@]} -gt 0 ] && echo "failed checks: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
