#!/usr/bin/env bash
# Top testbench runs

set -u
VERILATE=${VERILATE:?run this through make, which names the simulator}
config=${VPP_CONFIG:?run this through make, which names the build configuration}

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/top_bench}
period=9.259
run_limit_s=120
runs=(workload interlaced backpressure ingress_stall core_reset apb_reset registers overrun_underflow sparse_ingress
  mbist mbist_refused mbist_reset reset_cut power_up power_up+ones power_up+50 power_up+84 power_up+164)

# A run named TEST+ones starts every register and variable at one, and TEST+N at random with seed N,
# where the others start at zero.
# Stop a run only when the simulator hangs. The run's clock budget below is the test limit.
# A long run outside the list (long_frames) needs --limit, the time limit of each run in seconds.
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
files+=(${TB_FILE:-tb/arvensis_vpp_tb.sv})

# Clock budgets
# Every line that a run asks for takes the line time of 2,400 clocks (Arvensis-VPP specification,
# Line timing). Every start of the core adds 20,000 clocks. Its prefill moves about 3,500 words a
# head (18 records that the stores take before the first line, 8 in the queue, 256 in the FIFO)
# over one port that the bench offers on 94% of clocks, about 14,900 clocks, and then holds
# in_ready low for 1,000 clocks. Rounding up to 20,000 also covers reset and the few register
# accesses that a run makes outside its lines. A head register access is taken as 15 pclk cycles
# (12 of them waiting for the bridge), or 33 clocks.
line_time=2400
core_start=20000
head_access=33
mbist_slice=20486
mbist_fifo=5124
budget_of() {
  case $1 in
    workload)          echo $(( 20 * line_time + core_start )) ;;
    # Run 12 lines, skip a frame with 754 strobes 8 clocks apart, wait a line, and give the next
    # frame's lines 0, 16 and 17 four line times. Reading the rest of a 480i field and the next
    # one's first records is taken as 240 lines, each written, classified and deblocked in turn
    # (180 + 90 + 540 clocks).
    interlaced)        echo $(( 17 * line_time + core_start + 754 * 8 + 240 * 810 )) ;;
    backpressure)      echo $(( 8 * line_time + core_start )) ;;
    ingress_stall)     echo $(( 13 * line_time + core_start )) ;;
    # Start the core twice for 5 and 6 lines, and wait a line after the last reset
    core_reset)        echo $(( 12 * line_time + 2 * core_start )) ;;
    apb_reset)         echo $(( 8 * line_time + core_start )) ;;
    # Check the head registers and load and read back every gamma knot, 723 head accesses
    registers)         echo $(( 5 * line_time + core_start + 723 * head_access )) ;;
    overrun_underflow) echo $(( 12 * line_time + core_start )) ;;
    sparse_ingress)    echo $(( 16 * line_time + core_start )) ;;
    # Check the memory test window in about 60 accesses, test every memory, then slice 0 and the
    # FIFOs again, and run 6 lines after them
    mbist)             echo $(( 6 * line_time + core_start + 2 * mbist_slice + 60 * head_access )) ;;
    # Test the FIFOs, find the same clock phase three times (up to 500 pclk cycles, 1,080 clocks,
    # each), let two tests run 500 clocks before a core reset, and run 6 lines after refused starts
    mbist_refused)     echo $(( 6 * line_time + core_start + mbist_fifo + 3 * 1080 + 2 * 500 + 40 * head_access )) ;;
    # Reset the core 3,000 clocks into a test, then run a whole test. The core reset and its
    # status reads are taken as 1,000 clocks.
    mbist_reset)       echo $(( 3000 + 1000 + mbist_slice + 30 * head_access )) ;;
    # Cut 960 writes with a short rst_n pulse, each with a read, a status read and about 220 clocks
    # for the reset to pass, and stop the tests that a cut write starts
    reset_cut)         echo $(( 960 * (300 + 2 * head_access) + 5 * mbist_fifo + core_start )) ;;
    # Read six memory test registers, start every test and end it with a core reset
    power_up)          echo 2000 ;;
    # Run two frames of 750 lines and 12 lines more
    long_frames)       echo $(( 1512 * line_time + core_start )) ;;
    *)                 return 1 ;;
  esac
}

# Build
echo "building the bench in $build"
build_start=$(date +%s)
if ! $VERILATE --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
     --timescale 1ns/1ps -DFUNCTIONAL --x-initial unique --top-module arvensis_vpp_tb \
     -Mdir "$build/obj" -o arvensis_vpp_tb "${files[@]}" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "BUILD FAIL"
  exit 1
fi
echo "built in $(( $(date +%s) - build_start )) s"

# Run each entry and judge it by its log and its clock budget
failed=0
clocks_total=0
budget_total=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  log=$build/$run.log
  start=$(date +%s.%N)
  start_args=()
  case $run in
    *+ones) start_args=(+verilator+rand+reset+1) ;;
    *+*)    start_args=(+verilator+rand+reset+2 "+verilator+seed+${run#*+}") ;;
  esac
  timeout "$run_limit_s" "$build/obj/arvensis_vpp_tb" "+test=${run%%+*}" "+period_ns=$period" "${start_args[@]}" \
    > "$log" 2>&1
  status=$?
  [ $status -eq 124 ] && echo "$run stopped at the time limit of $run_limit_s s"
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v "^- " "$log" | tail -n 1)
  verdict=PASS
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    verdict=FAIL
  fi

  # Hold the run to its budget
  clocks=$(sed -n 's/^TOTAL clocks \([0-9][0-9]*\)$/\1/p' "$log" | tail -n 1)
  budget=$(budget_of "${run%%+*}")
  overrun=""
  if [ -z "$budget" ]; then
    overrun="$run has no clock budget"
  elif [ -z "$clocks" ]; then
    overrun="$run gave no clock count"
  elif [ "$clocks" -gt "$budget" ]; then
    overrun="$run took $clocks clocks, over its clock budget of $budget"
  fi
  [ -n "$overrun" ] && verdict=FAIL
  [ $verdict = FAIL ] && failed=$((failed + 1))
  clocks_total=$((clocks_total + ${clocks:-0}))
  budget_total=$((budget_total + ${budget:-0}))

  grep -E "^(FIGURE|TOTAL)" "$log" | grep -v "^TOTAL clocks"
  printf '%-20s %s  %8s of %8s clocks  %5.1f s  (%s)\n' "$run" "$verdict" "${clocks:--}" "${budget:--}" "$seconds" "$log"
  [ -n "$overrun" ] && echo "    $overrun"
  if [ $verdict = FAIL ]; then
    grep -m 8 -e "ERROR" -e "%Error" -e "BENCH FAIL" "$log" | sed 's/^/    /'
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'all runs took %d of %d clocks, in %.1f s\n' "$clocks_total" "$budget_total" "$total"

if [ $failed -ne 0 ]; then
  echo "TOP BENCH FAIL: $failed of ${#runs[@]} runs failed"
  exit 1
fi
echo "TOP BENCH PASS"
