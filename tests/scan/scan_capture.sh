#!/usr/bin/env bash
# Scan capture with clock gate enable faults
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
verilator=${VERILATE:?run this through make, which names the simulator}
threads=${THREADS:-4}
source "$here/bench_steps.sh"

usage() {
    echo "usage: $0 --top MODULE --netlist FILE... --chains REPORT" >&2
    echo "       [--through MODULE=REPORT]... [--rtl DIR] [--case NAME] [--patterns N] [--pool N] [--work DIR]" >&2
    exit 2
}

top=""
chains=""
rtl=$root/rtl
case_name=""
work=""
patterns=32
pool=256
checked_patterns=2
limit_s=600
netlists=()
through=()
while [ $# -gt 0 ]; do
    case "$1" in
        --top) top=$2; shift 2 ;;
        --netlist) netlists+=("$2"); shift 2 ;;
        --chains) chains=$2; shift 2 ;;
        --through) through+=("$2"); shift 2 ;;
        --rtl) rtl=$2; shift 2 ;;
        --case) case_name=$2; shift 2 ;;
        --patterns) patterns=$2; shift 2 ;;
        --pool) pool=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        *) usage ;;
    esac
done
[ -n "$top" ] && [ -n "$chains" ] && [ ${#netlists[@]} -gt 0 ] || usage
for file in "$chains" "${netlists[@]}" "${through[@]#*=}"; do
    [ -f "$file" ] || { echo "scan_capture: FAIL: $file is missing" >&2; exit 1; }
done
[ -d "$rtl" ] || { echo "scan_capture: FAIL: no RTL folder $rtl" >&2; exit 1; }
scan_tools scan_capture
export PYTHONDONTWRITEBYTECODE=1

work=${work:-$(mktemp -d /tmp/scan_capture.XXXXXX)}
rm -rf "$work"
mkdir -p "$work/runs"
echo "scan_capture: working in $work, $patterns patterns a fault from a pool of $pool"
started=$SECONDS

# Copy the netlists
copies=()
for netlist in "${netlists[@]}"; do
    copy="$work/$(basename "$netlist")"
    cp "$netlist" "$copy"
    copies+=("$copy")
done

# Apply a bad case to the netlist under test
if [ -n "$case_name" ]; then
    editor="$root/tests/cases/$case_name.py"
    [ -f "$editor" ] || { echo "scan_capture: FAIL: no case $editor" >&2; exit 1; }
    echo "scan_capture: applying case $case_name to ${copies[0]}"
    python3 "$editor" "${copies[0]}"
fi

# Model the cells and the macros
echo "scan_capture: writing cell models"
scan_cell_models "$work"
scan_macro_shells "$work" "${copies[@]}"

# Write the bench
through_args=()
for item in "${through[@]}"; do
    through_args+=(--through "$item")
done
python3 "$here/make_bench.py" --top "$top" --chains "$chains" --out "$work" --own-clocks --random-inputs \
    $(printf -- '--netlist %s ' "${copies[@]}") "${through_args[@]}"
python3 "$here/capture_gates.py" bench --netlist "${copies[0]}" --rtl "$rtl" --out "$work"

# Build with zero-delay cells for the fault runs, and with the flush's delayed cells to check them
# Zero delay runs the chains some twenty times faster. The delayed build repeats the first
# patterns without a fault, and its unload must equal the zero-delay one bit for bit.
sources=("$here/tb_scan_capture.sv" "$here/clock_gates.v" "$work/macros.v" "${copies[@]}")
for build in fast:cells_zero.v checked:cells.v; do
    echo "scan_capture: compiling the ${build%%:*} bench"
    scan_build "$work" "$work/${build%%:*}" tb_scan_capture "$work/${build#*:}" "${sources[@]}" \
        || { tail -20 "$work/${build%%:*}.log"; echo "scan_capture: FAIL: the bench does not build"; exit 1; }
done

# Stop when a run so far has failed
runs_done() {
    local failed
    failed=$(grep -Lx 0 "$work"/runs/*.status || true)
    if [ -n "$failed" ]; then
        for status in $failed; do
            tail -3 "${status%.status}.log"
        done
        echo "scan_capture: FAIL: $(echo "$failed" | wc -l) runs failed, such as $(basename "${failed%%$'\n'*}" .status)"
        exit 1
    fi
}

# Run one bench: run NAME BUILD PLUSARGS...
run() {
    local name=$1 build=$2
    shift 2
    local status=0
    timeout "$limit_s" "$work/$build/tb_scan_capture" +verilator+rand+reset+2 $(cat "$work/plusargs") "$@" \
        > "$work/runs/$name.log" 2>&1 || status=$?
    echo "$status" > "$work/runs/$name.status"
    echo "scan_capture: $name done, exit $status"
}
export -f run
export work limit_s

# Check the chains' order with a few patterns and no capture pulse, which must change no flop
# Then capture a pool of patterns on each clock that gates take, to see which patterns open each
# gate with a flop behind it to change, and which close it.
clocks=$(cut -f3 "$work/gates.tsv" | sort -u)
share=$(( (pool + threads - 1) / threads ))
echo "scan_capture: $pool pool patterns on each clock"
{
    echo "idle fast +patterns=$checked_patterns +capture=-1"
    for clock in $clocks; do
        for ((first = 0; first < pool; first += share)); do
            echo "pool_${clock}_$first fast +first=$first +patterns=$(( pool - first < share ? pool - first : share ))" \
                "+capture=$clock +gates=$work/pool_${clock}_$first.hex"
        done
    done
} | xargs -P "$threads" -L 1 bash -c 'run "$@"' run
runs_done
: > "$work/pool.tsv"
for clock in $clocks; do
    python3 "$here/capture_gates.py" select --work "$work" --clock "$clock" --patterns "$patterns"
done

# Capture the chosen patterns without a fault, on each clock
echo "scan_capture: runs without a fault"
for clock in $clocks; do
    echo "free_$clock fast +pattern_list=$work/patterns_$clock.hex +patterns=$(wc -l < "$work/patterns_$clock.hex")" \
        "+capture=$clock +unload=$work/free_$clock.hex"
done | xargs -P "$threads" -L 1 bash -c 'run "$@"' run
runs_done
for clock in $clocks; do
    [ -f "$work/free_$clock.hex" ] || { echo "scan_capture: FAIL: no unload without a fault on clock $clock"; exit 1; }
done

# Run every fault, and the delayed check
count=$(wc -l < "$work/gates.tsv")
echo "scan_capture: $((2 * count)) fault runs on $threads threads"
{
    for clock in $clocks; do
        echo "checked_$clock checked +pattern_list=$work/patterns_$clock.hex +patterns=$checked_patterns" \
            "+capture=$clock +reference=$work/free_$clock.hex"
    done
    while IFS=$'\t' read -r index gate clock rest; do
        for stuck in 0 1; do
            echo "fault_${index}_$stuck fast +pattern_list=$work/patterns_$clock.hex" \
                "+patterns=$(wc -l < "$work/patterns_$clock.hex") +capture=$clock +fault=$index +stuck=$stuck" \
                "+reference=$work/free_$clock.hex"
        done
    done < "$work/gates.tsv"
} | xargs -P "$threads" -L 1 bash -c 'run "$@"' run

# Judge
echo "scan_capture: all runs done in $((SECONDS - started)) s"
python3 "$here/capture_report.py" --work "$work"
