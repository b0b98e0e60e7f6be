# Scan bench steps

scan_kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

# Check the tools
scan_tools() {
    local check=$1
    for tool in yosys python3 "$verilator"; do
        command -v ${tool%% *} >/dev/null || { echo "$check: FAIL: $tool is not installed" >&2; exit 1; }
    done
}

# Model the cells from Liberty
# cells_zero.v keeps the Liberty functions as they are; cells.v delays every flop output by one
# step, because with zero delay a flop behind a clock gate or tree buffer can sample its
# neighbour's new value.
scan_cell_models() {
    local work=$1
    yosys -q -p "read_liberty -ignore_miss_func $scan_kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells_zero.v"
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
}

# Write the macros of the netlists as empty shells into macros.v
scan_macro_shells() {
    local work=$1
    shift
    local macros
    macros=$(grep -ho 'RM_IHPSG13_[A-Za-z0-9_]*' "$@" | sort -u || true)
    : > "$work/macros.v"
    for macro in $macros; do
        yosys -q -p "read_liberty -lib $scan_kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib; write_verilog -blackboxes $work/$macro.v"
        cat "$work/$macro.v" >> "$work/macros.v"
    done
}

# Build a bench: scan_build WORK OBJ BENCH_MODULE SOURCES...
# The chain count comes from the file chains that make_bench.py writes.
scan_build() {
    local work=$1 obj=$2 bench=$3
    shift 3
    $verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
        --x-initial unique --x-assign unique --timescale 1ns/1ps \
        -DSCAN_CHAINS="$(cat "$work/chains")" -I"$work" --top-module "$bench" \
        --Mdir "$obj" -o "$bench" "$@" > "$obj.log" 2>&1
}
