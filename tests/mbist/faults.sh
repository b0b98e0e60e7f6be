#!/usr/bin/env bash
# Memory test runs with planted SRAM faults
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
verilator=${VERILATE:?run this through make, which names the simulator}
config=${VPP_CONFIG:?run this through make, which names the build configuration}
threads=${THREADS:-4}
mbist_work=${BUILD_DIR:?run this through make, which names the build folder}
mbist_check=mbist_faults
source "$here/steps.sh"

runs_file=$here/fault_runs.txt
only=.
model_cases=()
core_instance=u_macro.i_SRAM_2P_behavioral_bm_bist

usage() {
    echo "usage: $0 [--runs FILE] [--only REGEX] [--model-case SED]..." >&2
    exit 2
}

while [ $# -gt 0 ]; do
    case "$1" in
        --runs) runs_file=$(realpath "$2"); shift 2 ;;
        --only) only=$2; shift 2 ;;
        --model-case) model_cases+=("$(realpath "$2")"); shift 2 ;;
        *) usage ;;
    esac
done

command -v ${verilator%% *} > /dev/null || mbist_fail "the simulator ${verilator%% *} is not installed"
cells=$mbist_kit/sg13g2_stdcell/verilog
for file in sg13g2_udp.v sg13g2_stdcell.v; do
    [ -f "$cells/$file" ] || mbist_fail "kit model missing: $cells/$file"
done
rm -rf "$mbist_work"
mkdir -p "$mbist_work/runs"
started=$SECONDS

# Choose the runs
choose_runs "$runs_file" "$only" "$mbist_work/runs.txt"
benches=$(awk '{ print $2 }' "$mbist_work/runs.txt" | sort -u)
echo "$mbist_check: $(wc -l < "$mbist_work/runs.txt") runs on the $(echo $benches | sed 's/ / and /') benches, in $mbist_work"

# Copy the RTL, with an edit for a bad case
source "$root/tests/rtl_edit.sh"
rtl=$(rtl_folder "$root" "$mbist_work") || mbist_fail "the RTL edit did not apply"
[ -f "$rtl/config/$config/vpp_config_pkg.sv" ] || mbist_fail "no configuration package for $config in $rtl/config"

# Copy the kit's SRAM models and plant the faults
copy_sram_models "$mbist_work/kit"
core=$mbist_work/kit/$mbist_core
plant() {
    local script=$1
    cp "$core" "$core.before"
    sed -i -f "$script" "$core"
    cmp -s "$core" "$core.before" && mbist_fail "$(basename "$script") changed nothing in $mbist_core"
    rm "$core.before"
    echo "$mbist_check: applied $(basename "$script") to the copy of $mbist_core"
}
plant "$root/tests/cases/mbist_sram_stuck_bit.sed"
plant "$root/tests/cases/mbist_sram_address_alias.sed"
[ "$(grep -c '_r<=stuck_read(' "$core")" = 2 ] || mbist_fail "the stuck bit does not reach both read ports"
[ "$(grep -c 'mem_arr\[alias_to\] <=' "$core")" = 2 ] || mbist_fail "the address fault does not reach both write ports"
for script in "${model_cases[@]}"; do
    plant "$script"
done

# Build the benches side by side
sources=("$core" "$mbist_work/kit/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"
         "$rtl/config/$config/vpp_config_pkg.sv" "$rtl"/common/*.sv "$rtl"/slice/*.sv)
build_start=$SECONDS
jobs=$(( threads > 1 ? threads / 2 : 1 ))
builds=()
for bench in $benches; do
    if [ "$bench" = slice ]; then
        build_bench "$mbist_work" tb_mbist_slice "$jobs" -DFUNCTIONAL -I"$here" "${sources[@]}" \
            "$here/tb_mbist_slice.sv" &
    else
        build_bench "$mbist_work" tb_mbist_top "$jobs" -DFUNCTIONAL -I"$here" "${sources[@]}" \
            "$mbist_work/kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$rtl"/top/*.sv "$here/tb_mbist_top.sv" &
    fi
    builds+=("$!:tb_mbist_$bench")
done
wait_builds "$mbist_work" "${builds[@]}"
echo "$mbist_check: benches built in $((SECONDS - build_start)) s"

# Turn each run into plusargs for the bench and the model copy
while read -r name bench wrapper kind address second value expect_fail expect_addr rest; do
    [ -z "${rest:-}" ] || mbist_fail "run $name has more columns than the list's header names"
    [ -n "${expect_addr:-}" ] || mbist_fail "run $name has fewer columns than the list's header names"
    arguments="+expect_fail=$expect_fail +expect_addr=$expect_addr"
    if [ "$kind" != none ]; then
        arguments="$arguments +sram_fault=tb_mbist_$bench.u_dut.$wrapper.$core_instance +sram_fault_kind=$kind"
        arguments="$arguments +sram_fault_addr=$address"
        case "$kind" in
            stuck) arguments="$arguments +sram_fault_bit=$second +sram_fault_value=$value" ;;
            alias) arguments="$arguments +sram_fault_to=$second" ;;
            *) mbist_fail "run $name has no fault kind $kind" ;;
        esac
    fi
    echo "$name $bench $arguments"
done < "$mbist_work/runs.txt" > "$mbist_work/plusargs.txt"

echo "$mbist_check: running on $threads threads"
run_all "$mbist_work/plusargs.txt" "$threads"

# Judge each run, and where the model copy armed its fault
failed=0
printf '%s: %-26s %-5s %s\n' "$mbist_check" run verdict "fault armed in"
while read -r name bench wrapper kind rest; do
    wanted=""
    [ "$kind" = none ] || wanted=tb_mbist_$bench.u_dut.$wrapper.$core_instance
    judge "$name" 's/^sram fault: armed in \([^:]*\):.*/\1/p' "$wanted" || failed=$((failed + 1))
done < "$mbist_work/runs.txt"

total=$(wc -l < "$mbist_work/runs.txt")
echo "$mbist_check: $((total - failed)) of $total runs passed in $((SECONDS - started)) s"
[ "$failed" -eq 0 ] || mbist_fail "$failed of $total runs failed"
echo "$mbist_check: PASS"
