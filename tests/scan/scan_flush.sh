#!/usr/bin/env bash
# Scan chain flush
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
verilator=${VERILATE:?run this through make, which names the simulator}
threads=${THREADS:-4}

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
for tool in yosys python3 "$verilator"; do
    command -v ${tool%% *} >/dev/null || { echo "scan_flush: FAIL: $tool is not installed" >&2; exit 1; }
done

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
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells_zero.v"

# Delay every flop output by one step
# With zero delay, a flop behind a clock gate or tree buffer samples its neighbour's new value.
python3 - "$work/cells_zero.v" "$work/cells.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
def delay(match):
    body = match.group(0)
    if "posedge CLK" in body:
        body = re.sub(r"assign (Q|Q_N) = ", r"assign #1 \1 = ", body)
    return body
open(sys.argv[2], "w").write(re.sub(r"module .*?endmodule", delay, text, flags=re.S))
PY
macros=$(grep -ho 'RM_IHPSG13_[A-Za-z0-9_]*' "${copies[@]}" | sort -u || true)
: > "$work/macros.v"
for macro in $macros; do
    yosys -q -p "read_liberty -lib $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib; write_verilog -blackboxes $work/$macro.v"
    cat "$work/$macro.v" >> "$work/macros.v"
done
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
$verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --x-initial unique --x-assign unique --timescale 1ns/1ps \
    -DSCAN_CHAINS="$(cat "$work/chains")" -I"$work" --top-module tb_scan_flush \
    --Mdir "$work/obj" -o tb_scan_flush \
    "$here/tb_scan_flush.sv" "$here/clock_gates.v" "$work/cells.v" "$work/macros.v" "${copies[@]}" \
    > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; echo "scan_flush: FAIL: the bench does not build"; exit 1; }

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
