#!/usr/bin/env bash
# Worst slack through the slice ports, flat over both levels
# Run it through make (flat-ports), which names the layout tool in PNR.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
groups=$here/port_groups.txt
while [ $# -gt 0 ]; do
    case "$1" in
        --groups) groups=$(realpath "$2"); shift 2 ;;
        *) echo "usage: $0 [--groups FILE]" >&2; exit 2 ;;
    esac
done

: "${PNR:?PNR names the layout tool}" "${FLAT_OUT:?FLAT_OUT names the output folder}"
export FLAT_OUT FLAT_PORT_GROUPS=$groups
threads=${THREADS:-4}
mkdir -p "$FLAT_OUT"
rm -f "$FLAT_OUT"/{func,shift,capture}_{slow,fast}.{txt,log} "$FLAT_OUT/ports.txt"

status=0
for mode in func shift capture; do
    for corner in slow fast; do
        echo "flat-ports: $mode at $corner"
        log=$FLAT_OUT/${mode}_$corner.log
        FLAT_MODE=$mode FLAT_CORNER=$corner $PNR -threads "$threads" -no_splash -exit "$here/ports.tcl" \
            > "$log" 2>&1
        code=$?
        grep -E '^PORTS-FAIL' "$log" | sed 's/^/    /'
        if [[ $code -ne 0 || ! -f $FLAT_OUT/${mode}_$corner.txt ]]; then
            if ! grep -q '^PORTS-FAIL' "$log"; then
                echo "    the run stopped (exit $code), see $log"
                tail -3 "$log" | sed 's/^/    /'
            fi
            status=1
        fi
    done
done
if [[ $status -ne 0 ]]; then
    echo "flat-ports: FAILED"
    exit 1
fi

# Table of the worst figure of each group, also kept in the output folder
# Each row needs its worst line from all six sessions, or the table is incomplete.
exec > >(tee "$FLAT_OUT/ports.txt")
echo
echo "flat-ports: worst slack through the slice pins over u_slice0 to u_slice3 (ns)"
printf '%-13s %-6s %-18s %-18s %-18s %-18s %-18s %-18s\n' group dir "func setup" "func hold" "shift setup" "shift hold" \
    "capture setup" "capture hold"
rows=$(awk '$1 == "worst" { print $2, $3 }' "$FLAT_OUT"/{func,shift,capture}_{slow,fast}.txt | sort -u)
for group in $(awk '!/^#/ && NF && $1 != "clk" { print $1 }' "$groups"); do
    if ! grep -q "^$group " <<< "$rows"; then
        echo "flat-ports: no session has a figure for $group" >&2
        status=1
    fi
done
while read -r group direction; do
    cells=()
    for session in func_slow func_fast shift_slow shift_fast capture_slow capture_fast; do
        cell=$(awk -v g="$group" -v d="$direction" '$1 == "worst" && $2 == g && $3 == d {
            if ($4 == "none") print "none (" $6 ")"; else printf "%+.3f %s\n", $4, $5 }' "$FLAT_OUT/$session.txt")
        if [[ -z $cell ]]; then
            echo "flat-ports: $session has no figure for $group $direction" >&2
            status=1
            cell=missing
        fi
        cells+=("$cell")
    done
    printf '%-13s %-6s %-18s %-18s %-18s %-18s %-18s %-18s\n' "$group" "$direction" "${cells[@]}"
done <<< "$rows"

designs=()
for session in func_slow func_fast shift_slow shift_fast capture_slow capture_fast; do
    designs+=("$(awk '$1 == "design" { printf "%+.3f", $2 }' "$FLAT_OUT/$session.txt")")
done
printf '%-20s %-18s %-18s %-18s %-18s %-18s %-18s\n' "whole design" "${designs[@]}"
echo
echo "clk at the slice pin (its first buffer), rising edge early:late (ns)"
for corner in slow fast; do
    if ! awk -v corner="$corner" '$1 == "clock" { line = line sprintf("  %s %.3f:%.3f", $4, $5, $6); count++ }
        END { print "  " corner ":" line; exit count != 4 }' "$FLAT_OUT/func_$corner.txt"; then
        echo "flat-ports: the clock arrival of some slice is missing at $corner" >&2
        status=1
    fi
done
echo
echo "worst paths"
for session in func_slow func_fast shift_slow shift_fast capture_slow capture_fast; do
    awk -v s="$session" '$1 == "worst" && $4 != "none" { printf "  %-12s %-13s %-6s %s -> %s\n", s, $2, $3, $6, $7 }' \
        "$FLAT_OUT/$session.txt"
done
if [[ $status -ne 0 ]]; then
    echo "flat-ports: FAILED"
    exit 1
fi
echo "flat-ports: done"
