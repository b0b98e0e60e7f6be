#!/usr/bin/env bash
# Flow checks against bad inputs
# Each case must make its check fail; run it from the repository root after make ci-flow.
set -uo pipefail

build=${BUILD:-build}/vpp_slice
if [[ ! -f $build/floorplan/done || ! -f $build/place/done ]]; then
    echo "flow-cases: run make ci-flow first"
    exit 2
fi
passed=0
failed=0

expect_failure() {
    local name=$1; shift
    echo "flow-cases: $name"
    local log=$build/cases/$name.log
    if "$@" > "$log" 2>&1; then
        echo "flow-cases: $name was accepted (log $log)"
        failed=$((failed + 1))
    elif grep -q -E 'FLOW-FAIL|FAIL, not equivalent|FAIL, no answer, and [1-9][0-9]* compare points differ' "$log"; then
        grep -m2 -E 'FLOW-FAIL|FAIL, not|compare points differ' "$log" | sed 's/^/    /'
        passed=$((passed + 1))
    else
        echo "flow-cases: $name failed for another reason (log $log)"
        tail -3 "$log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
}

mkdir -p "$build/cases"
for case in unmatched_sdc unconstrained off_grid overlap outside open_supply; do
    expect_failure "$case" make --no-print-directory vpp_slice-case FLOW_CASE=$case
done

# A netlist with one gate changed must not prove equal
# The first XOR of the datapath becomes an AND, which keeps the pins and changes a sum bit. Behind
# the memory test collar the proof can end without an answer, so a run that names differing compare
# points counts as a failure found, and a bare lack of answer does not.
sed '0,/sg13g2_xor2_1 /s//sg13g2_and2_1 /' "$build/place/vpp_slice.v" > "$build/cases/changed.v"
expect_failure changed_netlist make --no-print-directory vpp_slice-equiv-netlist \
    EQ_NETLIST="$build/cases/changed.v" EQ_WORK="$build/cases/equiv"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
