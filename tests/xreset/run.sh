#!/usr/bin/env bash
# Four-state reset run
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$repo/rtl
config=${VPP_CONFIG:?run this through make, which names the build configuration}
case_patch=""
while [ $# -gt 0 ]; do
  case "$1" in
    --case) case_patch=$(realpath "$2"); shift 2 ;;
    --rtl)  rtl=$(realpath "$2"); shift 2 ;;
    *) echo "usage: $0 [--case PATCH] [--rtl DIR]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "xreset: FAIL $*"
  exit 1
}

FOUR_STATE_SIM=${FOUR_STATE_SIM:?run this through make, which names the simulator}
build=${BUILD_DIR:-$repo/build/xreset}
seed=${SEED:-1}
threads=${SIM_THREADS:-2}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog

# Kit models
models=(
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
)
for file in "${models[@]}"; do
  [ -f "$file" ] || fail "kit model missing: $file"
done

# Copy the RTL and apply the case under test
mkdir -p "$build"
if [ -n "$case_patch" ]; then
  echo "xreset: applying $(basename "$case_patch") to a copy of the RTL"
  rm -rf "$build/case"
  mkdir -p "$build/case"
  cp -rL "$rtl" "$build/case/rtl"
  patch -d "$build/case" -p1 --batch --quiet < "$case_patch" || fail "patch does not apply"
  if diff -rq "$rtl" "$build/case/rtl" > /dev/null; then
    fail "patch changed nothing"
  fi
  rtl=$build/case/rtl
fi
[ -f "$rtl/config/$config/vpp_config_pkg.sv" ] || fail "no configuration package for $config in $rtl/config"
for dir in common slice top; do
  ls "$rtl/$dir"/*.sv > /dev/null 2>&1 || fail "no RTL in $rtl/$dir"
done

# File list
list=$build/files.f
{
  echo "+define+FUNCTIONAL"
  printf '%s\n' "${models[@]}"
  printf '%s\n' "$rtl/config/$config/vpp_config_pkg.sv" "$rtl"/common/*.sv "$rtl"/slice/*.sv "$rtl"/top/*.sv
  echo "$repo/tests/xreset/xreset_tb.sv"
} > "$list"

# Compile and run in four states
echo "xreset: simulating arvensis_vpp from X, seed $seed, log in $build/run.log"
start=$(date +%s)
set +e
timeout 900 $FOUR_STATE_SIM -f "$list" --top xreset_tb --seed "$seed" --timescale 1ns/1ps \
  --threads "$threads" --build-threads "$threads" > "$build/run.log" 2>&1
status=$?
set -e
grep -E '^xreset: ' "$build/run.log" | grep -v '^xreset: FAIL\|^xreset: PASS' || true
echo "xreset: simulator exited with $status after $(( $(date +%s) - start )) s"

# Judge by the exit status and the bench's own last word
if [ "$status" -ne 0 ]; then
  grep -m 12 -iE 'error|xreset: FAIL' "$build/run.log" | sed 's/^/    /' || true
  fail "simulation exited with $status"
fi
grep -q '^xreset: PASS' "$build/run.log" || fail "no pass line in the simulation output"
grep '^xreset: PASS' "$build/run.log"
