#!/usr/bin/env bash
# Flat timing of the top and its slices in every mode at both corners
# Run it through make (arvensis_vpp-flat-timing), which names the layout tool in PNR.
set -uo pipefail

: "${PNR:?PNR names the layout tool}" "${FLAT_OUT:?FLAT_OUT names the output folder}"
export FLAT_OUT
threads=${THREADS:-4}
here=$(dirname "$0")
mkdir -p "$FLAT_OUT"
rm -f "$FLAT_OUT"/*.txt "$FLAT_OUT"/*.rpt "$FLAT_OUT"/*.log

status=0
for mode in func shift capture; do
    for corner in slow fast; do
        echo "flat-timing: $mode at $corner"
        log=$FLAT_OUT/${mode}_$corner.log
        FLAT_MODE=$mode FLAT_CORNER=$corner $PNR -threads "$threads" -no_splash -exit "$here/flat_timing.tcl" \
            > "$log" 2>&1
        code=$?
        grep -E '^FLAT-FAIL' "$log" | sed 's/^/    /'
        if [[ $code -ne 0 || ! -f $FLAT_OUT/${mode}_$corner.txt ]]; then
            if ! grep -q '^FLAT-FAIL' "$log"; then
                echo "    the run stopped (exit $code), see $log"
                tail -3 "$log" | sed 's/^/    /'
            fi
            status=1
        fi
    done
done

# Summary, also kept in the output folder
exec > >(tee "$FLAT_OUT/summary.txt")
value() { awk -v key="$2" '$1 == key { print $2 }' "$FLAT_OUT/$1.txt" 2>/dev/null; }
echo
echo "flat-timing summary (ns)"
printf '%-7s %-5s %9s %9s %9s %9s\n' mode corner setup_wns setup_tns hold_wns hold_tns
for mode in func shift capture; do
    for corner in slow fast; do
        printf '%-7s %-5s %9s %9s %9s %9s\n' $mode $corner "$(value ${mode}_$corner setup_wns_ns)" \
            "$(value ${mode}_$corner setup_tns_ns)" "$(value ${mode}_$corner hold_wns_ns)" \
            "$(value ${mode}_$corner hold_tns_ns)"
    done
done
echo "data ports in func at fast: ingress hold $(value func_fast ingress_hold_ns), egress hold $(value func_fast egress_hold_ns)"
for mode in func capture; do
    echo "scan_en in $mode: setup $(value ${mode}_slow scan_en_setup_ns) at slow, hold $(value ${mode}_fast scan_en_hold_ns) at fast"
done
for corner in slow fast; do
    echo "clk at $corner: insertion $(value func_$corner clock_insertion_ns), skew $(value func_$corner clock_skew_ns)," \
        "mean $(value func_$corner clock_mean_ns) over $(value func_$corner clock_registers) registers" \
        "and $(value func_$corner clock_sram_pins) SRAM clock pins; register mean $(value func_$corner clock_top_mean_ns)" \
        "in the top, $(value func_$corner clock_slice_mean_ns) in the slices"
    [[ -f $FLAT_OUT/func_${corner}_hops.rpt ]] && grep -v "^ " "$FLAT_OUT/func_${corner}_hops.rpt" | sed 's/^/    /'
done
if [[ $status -ne 0 ]]; then
    echo "flat-timing: FAILED"
else
    echo "flat-timing: passed"
fi
exit $status
