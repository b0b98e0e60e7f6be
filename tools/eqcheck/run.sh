#!/usr/bin/env bash
# Equivalence of a flow netlist with the RTL
set -euo pipefail

for name in TOP SOURCES NETLIST STAGES WORK THREADS CELL_LIB SRAM_LIBS GATESYN EQCHECK; do
    if [[ -z "${!name:-}" ]]; then echo "equiv: $name is not set"; exit 2; fi
done
here=$(cd "$(dirname "$0")" && pwd)

# Inputs held constant in the proof: scan shift off, and more for a probe (EQUIV_CONSTANTS)
# A probe may hold more inputs, but never frees scan_en.
constants=${EQUIV_CONSTANTS:-scan_en: 0}
if ! [[ $constants =~ (^|,)\ *scan_en:\ 0\ *(,|$) ]]; then
    echo "equiv: EQUIV_CONSTANTS '$constants' does not hold scan_en at 0"
    exit 2
fi
echo "equiv: constants $constants"

# Work in the real folder, with the inputs one folder below
mkdir -p "$WORK"
work=$(realpath "$WORK")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
netlist=$(realpath "$NETLIST")
sources=$(for file in ${GOLDEN_SOURCES:-$SOURCES}; do realpath "$file"; done)
libs=$(for lib in $CELL_LIB $SRAM_LIBS; do echo --lib "$(realpath "$lib")"; done)
cp -r "$(realpath "$STAGES")" "$work/in/stages"
echo "equiv: $TOP, netlist $NETLIST, work $work"
[[ -z "${GOLDEN_SOURCES:-}" ]] || echo "equiv: against the RTL of ${GOLDEN_NAME:-other sources}"

# Write the reference without the scan outputs, which the stitched chains drive
echo "equiv: writing the reference"
$GATESYN ref --top "$TOP" $libs --remove-port scan_out -o "$work/in/ref.v" \
    --findings "$work/in/findings.txt" $sources > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 2; }
golden_x=free
if grep -q '^stop ' "$work/in/findings.txt"; then
    grep '^stop ' "$work/in/findings.txt"
    exit 2
fi
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    # An x of the RTL may then take any value in the netlist, as synthesis is free to choose it
    golden_x=dont_care
    echo "equiv: the RTL leaves values open, so x is a don't-care:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" | head -20 | sed 's/^/    /'
fi

# Take the scan outputs off a copy of the netlist
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(');')
head = re.sub(r',\s*scan_out\b', '', head)
head = re.sub(r'\bscan_out\s*,\s*', '', head)
body, count = re.subn(r'\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;', r'wire \1scan_out;', body)
if count != 1:
    sys.exit('eqcheck: no scan_out output in the netlist')
open(sys.argv[2], 'w').write(head + sep + body)
PY

# Run the job
lib_list=$(for lib in $CELL_LIB $SRAM_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
clocks=${CLOCKS:-clk}
clock_list=$(for clock in $clocks; do printf "'%s', " "$clock"; done)
sed -e "s|@TOP@|$TOP|g" -e "s|@CONSTANTS@|$constants|g" -e "s|@CLOCKS@|${clock_list%, }|g" -e "s|@LIBS@|${lib_list%, }|g" -e "s|@THREADS@|$THREADS|g" -e "s|@GOLDEN_X@|$golden_x|g" \
    "$here/job.yaml.in" > "$work/job.yaml"
# Several clocks need the control rule off; their crossings are signed off apart
if [[ $(wc -w <<< "$clocks") -gt 1 ]]; then
    echo "control_rule: off" >> "$work/job.yaml"
fi
echo "equiv: proving, log in $work/eqcheck.log"
cd "$work"
set +e
$EQCHECK --config job.yaml > run.log 2>&1
status=$?
set -e
tail -15 run.log
case $status in
    0) echo "equiv: PASS, $NETLIST equals the RTL${GOLDEN_NAME:+ of $GOLDEN_NAME}" ;;
    1) echo "equiv: FAIL, not equivalent" ;;
    2)
        # Name the points that the diagnosis found to differ, which no proof has confirmed
        differ=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])).get("diagnosis") or {}; f = d.get("failing") or [{}]; print(d.get("failing_found", 0), " ".join("%s = %s" % item for item in (f[0].get("leaves") or {}).items()))' report.json 2>/dev/null || echo 0)
        if [[ ${differ%% *} -gt 0 ]]; then
            echo "equiv: FAIL, no answer, and ${differ%% *} compare points differ in runs (the first with ${differ#* })"
        else
            echo "equiv: FAIL, no answer"
        fi
        ;;
    *) echo "equiv: FAIL, exit $status" ;;
esac
exit $status
