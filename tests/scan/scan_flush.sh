#!/usr/bin/env bash
# Scan chain flush
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
verilator=${VERILATE:?run this through make, which names the simulator}
threads=${THREADS:-4}
source "$here/bench_steps.sh"

usage() {
    echo "usage: $0 --top MODULE --netlist FILE... --chains REPORT [--through MODULE=REPORT]..." >&2
    echo "       [--shell LIBERTY]... [--only CHAINS] [--case NAME] [--work DIR]" >&2
    exit 2
}

top=""
chains=""
case_name=""
work=""
only=""
netlists=()
through=()
shells=()
while [ $# -gt 0 ]; do
    case "$1" in
        --top) top=$2; shift 2 ;;
        --netlist) netlists+=("$2"); shift 2 ;;
        --chains) chains=$2; shift 2 ;;
        --through) through+=("$2"); shift 2 ;;
        --shell) shells+=("$2"); shift 2 ;;
        --only) only=$2; shift 2 ;;
        --case) case_name=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        *) usage ;;
    esac
done
[ -n "$top" ] && [ -n "$chains" ] && [ ${#netlists[@]} -gt 0 ] || usage
for file in "$chains" "${netlists[@]}"; do
    [ -f "$file" ] || { echo "scan_flush: FAIL: $file is missing" >&2; exit 1; }
done
scan_tools scan_flush

work=${work:-$(mktemp -d /tmp/scan_flush.XXXXXX)}
rm -rf "$work"
mkdir -p "$work"
echo "scan_flush: working in $work"

# Copy the netlists, and apply a bad case to the top's
copies=()
for netlist in "${netlists[@]}"; do
    copy="$work/$(basename "$netlist")"
    cp "$netlist" "$copy"
    copies+=("$copy")
done
if [ -n "$case_name" ]; then
    editor="$root/tests/cases/$case_name.py"
    [ -f "$editor" ] || { echo "scan_flush: FAIL: no case $editor" >&2; exit 1; }
    echo "scan_flush: applying case $case_name to ${copies[0]}"
    python3 "$editor" "${copies[0]}" "$chains"
fi

# Model the cells from Liberty, and the macros as empty shells
echo "scan_flush: writing cell models"
scan_cell_models "$work"
scan_macro_shells "$work" "${copies[@]}"
for shell in "${shells[@]}"; do
    echo "scan_flush: empty shell from $shell, its chains are not shifted"
    yosys -q -p "read_liberty -lib $shell; write_verilog -blackboxes $work/shell.v"
    cat "$work/shell.v" >> "$work/macros.v"
done

# Build the bench
through_args=()
if [ -n "$only" ]; then
    through_args+=(--only "$only")
fi
for item in "${through[@]}"; do
    through_args+=(--through "$item")
done
python3 "$here/make_bench.py" --top "$top" --chains "$chains" --out "$work" \
    $(printf -- '--netlist %s ' "${copies[@]}") "${through_args[@]}"
echo "scan_flush: compiling"
scan_build "$work" "$work/obj" tb_scan_flush "$here/tb_scan_flush.sv" "$here/clock_gates.v" "$work/cells.v" \
    "$work/macros.v" "${copies[@]}" || { tail -20 "$work/obj.log"; echo "scan_flush: FAIL: the bench does not build"; exit 1; }

# Shift
echo "scan_flush: shifting"
set +e
"$work/obj/tb_scan_flush" +verilator+rand+reset+2 $(cat "$work/plusargs") | tee "$work/run.log"
status=${PIPESTATUS[0]}
set -e
if [ "$status" -ne 0 ] || ! grep -q "scan_flush: PASS" "$work/run.log"; then
    echo "scan_flush: FAIL"
    exit 1
fi
if [ -n "$only" ]; then
    echo "scan_flush: chains $only shift; the others were left out"
else
    echo "scan_flush: every chain shifts"
fi
