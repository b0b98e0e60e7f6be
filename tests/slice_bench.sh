#!/usr/bin/env bash
# Slice testbench runs
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
VERILATE=${VERILATE:?run this through make, which names the simulator}
config=${VPP_CONFIG:?run this through make, which names the build configuration}
build=${BUILD_DIR:-build/slice_bench}
period_ns=9.259
run_limit_s=60

all_runs="workload formats backpressure lanes mixed overrun_skip underflow frame_change header_error registers reset mbist"
model_patch=""
runs=""
while [ $# -gt 0 ]; do
  case "$1" in
    --model-patch) model_patch=$2; shift 2 ;;
    --limit) run_limit_s=$2; shift 2 ;;
    --help)
      echo "usage: tests/slice_bench.sh [--model-patch PATCH] [--limit SECONDS] [RUN ...]"
      echo "Runs: $all_runs"
      echo "Long runs outside this list: long_chroma, wrap (from preloaded sequence registers, a few"
      echo "minutes) and wrap_full (from reset through every sequence wrap, about 50 minutes)"
      echo "BUILD_DIR sets the build folder (default build/slice_bench), EXTRA_SOURCES adds"
      echo "model files, SKIP_BUILD=1 reuses the last build, RTL_EDIT applies a sed script to"
      echo "a copy of the RTL, and PLUSARGS adds plusargs to every run. VPP_CONFIG names the build"
      echo "configuration (2tap or 4tap), whose package sets the scaler taps of the slice and the"
      echo "bench. --limit sets the time limit of each run (default $run_limit_s s)."
      exit 0 ;;
    *) runs="$runs $1"; shift ;;
  esac
done
runs=${runs:-$all_runs}

# Collect sources
sram_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sources=(
  "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram_dir/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
  "$cell_dir/sg13g2_udp.v"
  "$cell_dir/sg13g2_stdcell.v"
)
mkdir -p "$build/src"

# Copy the RTL and apply an edit, to see a run fail on a broken design
source "$root/tests/rtl_edit.sh"
rtl=$(rtl_folder "$root" "$build") || exit 1

bench=tb/vpp_slice_tb.sv
config_pkg=$rtl/config/$config/vpp_config_pkg.sv
[ -f "$config_pkg" ] || { echo "no configuration package for $config in $rtl/config"; exit 1; }
sources+=("$config_pkg")
echo "build configuration $config"
for file in "$rtl"/common/*.sv "$rtl"/slice/*.sv tb/models/*.v tb/models/*.sv ${EXTRA_SOURCES:-}; do
  [ -f "$file" ] && sources+=("$file")
done
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "missing $file"; exit 1; }
done
[ -f "$rtl/slice/vpp_slice.sv" ] || { echo "missing $rtl/slice/vpp_slice.sv"; exit 1; }

cp model/vpp_model_pkg.sv "$build/src/vpp_model_pkg.sv"
if [ -n "$model_patch" ]; then
  echo "applying $model_patch to the model copy"
  patch -s "$build/src/vpp_model_pkg.sv" < "$model_patch"
fi

# Build
echo "building the slice testbench in $build"
build_start=$(date +%s)
[ -n "${SKIP_BUILD:-}" ] || $VERILATE --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --Mdir "$build/obj" --top-module vpp_slice_tb -o vpp_slice_tb -GPERIOD_NS=$period_ns +define+VPP_SEQUENCE_ACCESS -Itb \
  "$build/src/vpp_model_pkg.sv" "${sources[@]}" "$bench" > "$build/build.log" 2>&1 \
  || { grep -m 20 -E "%Error" "$build/build.log"; echo "slice bench: build failed"; exit 1; }
echo "build took $(( $(date +%s) - build_start )) s"

# Run
failed=0
total_ms=0
printf "%-14s %-8s %8s\n" run verdict seconds
for run in $runs; do
  log="$build/$run.log"
  start_ms=$(date +%s%3N)
  set +e
  timeout "$run_limit_s" "$build/obj/vpp_slice_tb" "+test=$run" "+period_ns=$period_ns" ${PLUSARGS:-} > "$log" 2>&1
  status=$?
  set -e
  elapsed_ms=$(( $(date +%s%3N) - start_ms ))
  total_ms=$(( total_ms + elapsed_ms ))

  # Judge the last line of the bench's own output
  last=$(grep -v '^- ' "$log" | tail -n 1)
  verdict=PASS
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] ||
     grep -q -E "BENCH FAIL|%Error|Assertion failed|%Fatal" "$log"; then
    verdict=FAIL
    failed=$(( failed + 1 ))
  fi
  [ "$status" -eq 124 ] && echo "    $run stopped at the time limit of $run_limit_s s"
  printf "%-14s %-8s %8.2f\n" "$run" "$verdict" "$(echo "$elapsed_ms / 1000" | bc -l)"
  if [ "$verdict" = FAIL ]; then
    grep -m 5 -E "ERROR|%Error|%Fatal|BENCH FAIL|watchdog" "$log" | sed 's/^/    /' || true
  fi
  grep -h -E "^(FIGURE|TOTAL)" "$log" | sed 's/^/    /' || true
done
printf "total run time %.2f s\n" "$(echo "$total_ms / 1000" | bc -l)"
if [ "$failed" -ne 0 ]; then
  echo "slice bench: $failed run(s) failed"
  exit 1
fi
echo "slice bench: all runs passed"
