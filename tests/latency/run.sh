#!/usr/bin/env bash
# Latency probe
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

build=${LATENCY_BUILD:-$repo/build/latency}
jobs=${JOBS:-2}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog

fail() {
  echo "latency: FAIL $*" >&2
  exit 1
}

VERILATE=${VERILATE:?run this through make, which names the simulator}
for f in "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
         "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"; do
  [ -f "$f" ] || fail "kit model missing: $f"
done

# Copy the RTL and apply the case under test
mkdir -p "$build"
if [ -n "$case_patch" ]; then
  echo "latency: applying $case_patch to a copy of the RTL"
  rm -rf "$build/case"
  mkdir -p "$build/case"
  cp -rL "$rtl" "$build/case/rtl"
  patch -d "$build/case" -p1 --batch --quiet < "$case_patch" || fail "patch does not apply"
  rtl=$build/case/rtl
fi

for d in common top slice; do
  ls "$rtl/$d"/*.sv >/dev/null 2>&1 || fail "no RTL in $rtl/$d"
done
[ -f "$rtl/slice/vpp_slice.sv" ] || fail "vpp_slice.sv not found in $rtl/slice"
[ -f "$rtl/config/$config/vpp_config_pkg.sv" ] || fail "no configuration package for $config in $rtl/config"

# Build
echo "latency: building in $build"
rm -rf "$build/obj_dir"
$VERILATE --binary --timing -j "$jobs" --x-initial-edge --timescale 1ns/1ps -DFUNCTIONAL \
  -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-lint -Wno-style \
  --Mdir "$build/obj_dir" --top-module latency_probe_tb \
  "$repo/tests/latency/latency_probe_tb.sv" \
  "$rtl/config/$config/vpp_config_pkg.sv" "$rtl"/common/*.sv "$rtl"/top/*.sv "$rtl"/slice/*.sv \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log" >&2; fail "build failed (log in $build/build.log)"; }

# Run
echo "latency: running"
set +e
"$build/obj_dir/Vlatency_probe_tb" 2>&1 | tee "$build/run.log" | grep --line-buffered "latency:"
status=${PIPESTATUS[0]}
set -e
[ "$status" -eq 0 ] || fail "simulation exited with $status"
grep -q "^latency: PASS" "$build/run.log" || fail "no pass line in the simulation output"
