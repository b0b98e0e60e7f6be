#!/usr/bin/env bash
# Top testbench runs

set -u
VERILATE=${VERILATE:?run this through make, which names the simulator}
config=${VPP_CONFIG:?run this through make, which names the build configuration}

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/top_bench}
period=9.259
limit_seconds=40
run_limit_s=120
runs=(workload interlaced backpressure ingress_stall core_reset apb_reset registers overrun_underflow sparse_ingress)

# A long run outside the list (long_frames) needs --limit, the time limit of each run in seconds
chosen=()
while [ $# -gt 0 ]; do
  case "$1" in
    --limit) run_limit_s=$2; shift 2 ;;
    *) chosen+=("$1"); shift ;;
  esac
done
if [ ${#chosen[@]} -gt 0 ]; then
  runs=("${chosen[@]}")
fi

cd "$root"
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# Copy the RTL and apply an edit, to see the bench fail on a broken design
source "$root/tests/rtl_edit.sh"
rtl=$(rtl_folder "$root" "$build") || exit 1

files=(
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$rtl/config/$config/vpp_config_pkg.sv"
  model/vpp_model_pkg.sv
  "$rtl"/common/*.sv
  "$rtl"/slice/*.sv
  "$rtl"/top/*.sv
)
for model in tb/models/*.v; do
  [ -e "$model" ] && files+=("$model")
done

# Kit cell models, for the clock gate cell
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
files+=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")
files+=(tb/arvensis_vpp_tb.sv)

# Build
echo "building the bench in $build"
build_start=$(date +%s)
if ! $VERILATE --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
     --timescale 1ns/1ps -DFUNCTIONAL --top-module arvensis_vpp_tb \
     -Mdir "$build/obj" -o arvensis_vpp_tb "${files[@]}" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "BUILD FAIL"
  exit 1
fi
echo "built in $(( $(date +%s) - build_start )) s"

# Run each entry and judge it by its log
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  log=$build/$run.log
  start=$(date +%s.%N)
  timeout "$run_limit_s" "$build/obj/arvensis_vpp_tb" "+test=$run" "+period_ns=$period" > "$log" 2>&1
  status=$?
  [ $status -eq 124 ] && echo "$run stopped at the time limit of $run_limit_s s"
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v "^- " "$log" | tail -n 1)
  verdict=PASS
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    verdict=FAIL
    failed=$((failed + 1))
  fi
  grep -E "^(FIGURE|TOTAL)" "$log"
  printf '%-20s %s  %5.1f s  (%s)\n' "$run" "$verdict" "$seconds" "$log"
  if [ $verdict = FAIL ]; then
    grep -m 8 -e "ERROR" -e "%Error" -e "BENCH FAIL" "$log" | sed 's/^/    /'
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'all runs took %.1f s (limit %d s)\n' "$total" "$limit_seconds"

if [ "$(echo "$total > $limit_seconds" | bc)" = 1 ] && [ ${#chosen[@]} -eq 0 ]; then
  echo "TOP BENCH FAIL: runs took longer than $limit_seconds s"
  exit 1
fi
if [ $failed -ne 0 ]; then
  echo "TOP BENCH FAIL: $failed of ${#runs[@]} runs failed"
  exit 1
fi
echo "TOP BENCH PASS"
