#!/usr/bin/env bash
# Memory test runs on netlists with a read gate held shut
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
verilator=${VERILATE:?run this through make, which names the simulator}
config=${VPP_CONFIG:?run this through make, which names the build configuration}
threads=${THREADS:-4}
mbist_work=${BUILD_DIR:?run this through make, which names the build folder}
mbist_check=mbist_gates
source "$here/steps.sh"
source "$root/tests/scan/bench_steps.sh"

runs_file=$here/gate_runs.txt
only=.
slice_netlist=""
top_netlist=""
netlist_cases=()
rtl=${RTL_DIR:-$root/rtl}

usage() {
    echo "usage: $0 [--slice-netlist FILE] [--top-netlist FILE] [--runs FILE] [--only REGEX] [--netlist-case SED]..." >&2
    exit 2
}

while [ $# -gt 0 ]; do
    case "$1" in
        --slice-netlist) slice_netlist=$(realpath "$2"); shift 2 ;;
        --top-netlist) top_netlist=$(realpath "$2"); shift 2 ;;
        --runs) runs_file=$(realpath "$2"); shift 2 ;;
        --only) only=$2; shift 2 ;;
        --netlist-case) netlist_cases+=("$(realpath "$2")"); shift 2 ;;
        *) usage ;;
    esac
done

scan_tools "$mbist_check"
rm -rf "$mbist_work"
mkdir -p "$mbist_work/runs" "$mbist_work/netlists"
started=$SECONDS

# Choose the runs and the netlists they need
choose_runs "$runs_file" "$only" "$mbist_work/runs.txt"
benches=$(awk '{ print $2 }' "$mbist_work/runs.txt" | sort -u)
declare -A netlist
for bench in $benches; do
    source=$slice_netlist
    [ "$bench" = top ] && source=$top_netlist
    [ -n "$source" ] || mbist_fail "the $bench runs need --$bench-netlist"
    [ -f "$source" ] || mbist_fail "$source is missing"
    netlist[$bench]=$mbist_work/netlists/$bench.v
    cp "$source" "${netlist[$bench]}"
    echo "$mbist_check: $bench netlist $source"
done
echo "$mbist_check: $(wc -l < "$mbist_work/runs.txt") runs, in $mbist_work"

# Edit the netlist copies for a bad case
for script in "${netlist_cases[@]}"; do
    changed=0
    for bench in $benches; do
        cp "${netlist[$bench]}" "$mbist_work/before.v"
        sed -i -f "$script" "${netlist[$bench]}"
        cmp -s "${netlist[$bench]}" "$mbist_work/before.v" || changed=1
    done
    [ "$changed" = 1 ] || mbist_fail "$(basename "$script") changed no netlist"
    echo "$mbist_check: applied $(basename "$script") to the netlist copies"
done

# Find each memory wrapper's read gate, and write the bench's force of its enable
for bench in $benches; do
    wrappers=$(sed -n 's/^ *RM_IHPSG13_[A-Za-z0-9_]* \\\([^ ]*\)\.u_macro .*/\1/p' "${netlist[$bench]}" | sort)
    [ -n "$wrappers" ] || mbist_fail "the $bench netlist has no memory macro"
    include=$mbist_work/${bench}_include
    mkdir -p "$include"
    index=0
    : > "$mbist_work/${bench}_gates.txt"
    {
        echo "  // Hold one read gate's enable at 0"
        echo "  task plant_gate_fault();"
        echo "    int index;"
        echo "    if (!\$value\$plusargs(\"gate_fault=%d\", index)) return;"
        echo "    case (index)"
        for wrapper in $wrappers; do
            gate=$wrapper.u_read_gate.u_cell
            grep -q "^ *sg13g2_slgcp_1 \\\\$gate " "${netlist[$bench]}" \
                || mbist_fail "wrapper $wrapper of the $bench netlist has no clock gate cell $gate"
            echo "      $index: begin force u_dut.\\$gate .GATE = 1'b0; \$display(\"mbist: GATE of $gate held at 0\"); end"
            echo "$index $wrapper" >> "$mbist_work/${bench}_gates.txt"
            index=$((index + 1))
        done
        echo "      default: \$fatal(1, \"mbist: no read gate %0d\", index);"
        echo "    endcase"
        echo "  endtask"
    } > "$include/mbist_gates.svh"
    echo "$mbist_check: $bench netlist: $index memory wrappers, read gates" \
        "$(awk '{ print $2 }' "$mbist_work/${bench}_gates.txt" | paste -sd, | sed 's/,/, /g')"

    # Every read gate needs a run of its own
    if [ "$only" = . ]; then
        while read -r _ wrapper; do
            awk -v bench="$bench" -v wrapper="$wrapper" '$2 == bench && $3 == wrapper { found = 1 } END { exit !found }' \
                "$mbist_work/runs.txt" || mbist_fail "the $bench netlist's read gate of $wrapper has no run in $runs_file"
        done < "$mbist_work/${bench}_gates.txt"
    fi
done

# Model the cells and the SRAMs
echo "$mbist_check: writing cell models"
scan_cell_models "$mbist_work"
copy_sram_models "$mbist_work/kit"
kit_models=("$mbist_work/kit/$mbist_core" "$mbist_work/kit/RM_IHPSG13_2P_1024x32_c2_bm_bist.v")
cell_models=("$mbist_work/cells.v" "$root/tests/scan/clock_gates.v")

# Build the benches side by side
# The top's netlist holds the slices as black boxes, so they run from their RTL.
build_start=$SECONDS
jobs=$(( threads > 1 ? threads / 2 : 1 ))
builds=()
for bench in $benches; do
    options=(-DFUNCTIONAL -DMBIST_GATES -I"$mbist_work/${bench}_include" -I"$here")
    if [ "$bench" = slice ]; then
        build_bench "$mbist_work" tb_mbist_slice "$jobs" "${options[@]}" "${cell_models[@]}" "${kit_models[@]}" \
            "${netlist[slice]}" "$here/tb_mbist_slice.sv" &
    else
        [ -f "$rtl/config/$config/vpp_config_pkg.sv" ] || mbist_fail "no configuration package for $config in $rtl/config"
        build_bench "$mbist_work" tb_mbist_top "$jobs" "${options[@]}" "${cell_models[@]}" "${kit_models[@]}" \
            "$mbist_work/kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "${netlist[top]}" \
            "$rtl/config/$config/vpp_config_pkg.sv" "$rtl"/common/*.sv "$rtl"/slice/*.sv "$here/tb_mbist_top.sv" &
    fi
    builds+=("$!:tb_mbist_$bench")
done
wait_builds "$mbist_work" "${builds[@]}"
echo "$mbist_check: benches built in $((SECONDS - build_start)) s"

# Turn each run into plusargs
while read -r name bench wrapper expect_fail expect_addr rest; do
    [ -z "${rest:-}" ] || mbist_fail "run $name has more columns than the list's header names"
    [ -n "${expect_addr:-}" ] || mbist_fail "run $name has fewer columns than the list's header names"
    arguments="+expect_fail=$expect_fail +expect_addr=$expect_addr"
    if [ "$wrapper" != - ]; then
        index=$(awk -v wrapper="$wrapper" '$2 == wrapper { print $1 }' "$mbist_work/${bench}_gates.txt")
        [ -n "$index" ] || mbist_fail "run $name names $wrapper, which is no memory wrapper of the $bench netlist"
        arguments="$arguments +gate_fault=$index"
    fi
    echo "$name $bench $arguments"
done < "$mbist_work/runs.txt" > "$mbist_work/plusargs.txt"

echo "$mbist_check: running on $threads threads"
run_all "$mbist_work/plusargs.txt" "$threads"

# Judge each run, and which gate was held
failed=0
printf '%s: %-26s %-5s %s\n' "$mbist_check" run verdict "read gate held at 0"
while read -r name bench wrapper rest; do
    wanted=""
    [ "$wrapper" = - ] || wanted=$wrapper.u_read_gate.u_cell
    judge "$name" 's/^mbist: GATE of \(.*\) held at 0$/\1/p' "$wanted" || failed=$((failed + 1))
done < "$mbist_work/runs.txt"

total=$(wc -l < "$mbist_work/runs.txt")
echo "$mbist_check: $((total - failed)) of $total runs passed in $((SECONDS - started)) s"
[ "$failed" -eq 0 ] || mbist_fail "$failed of $total runs failed"
echo "$mbist_check: PASS"
