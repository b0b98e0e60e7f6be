#!/usr/bin/env bash
# Reference model self-check
set -euo pipefail
VERILATE=${VERILATE:?run this through make, which names the simulator}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD_DIR:-build/model_check}
patch_file=""
if [ "${1:-}" = "--help" ]; then
  echo "usage: tests/model/run.sh [--case PATCH]   (a case from tests/cases must make it fail)"
  echo "BUILD_DIR sets the build folder (default build/model_check)."
  exit 0
fi
if [ "${1:-}" = "--case" ]; then
  patch_file=${2:?"--case needs a patch file"}
  [ -f "$patch_file" ] || { echo "missing case $patch_file"; exit 2; }
fi

# Copy the model, patched where asked
mkdir -p "$build/src"
cp model/vpp_model_pkg.sv "$build/src/vpp_model_pkg.sv"
if [ -n "$patch_file" ]; then
  echo "applying $patch_file"
  patch -s "$build/src/vpp_model_pkg.sv" < "$patch_file"
fi

# Build
echo "building model check in $build"
start=$(date +%s)
$VERILATE --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --Mdir "$build/obj" --top-module model_check_tb -o model_check \
  "$build/src/vpp_model_pkg.sv" tests/model/model_check_tb.sv > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; echo "model check: build failed"; exit 1; }

# Run
echo "running"
set +e
"$build/obj/model_check" | tee "$build/run.log"
status=${PIPESTATUS[0]}
set -e
end=$(date +%s)
echo "model check took $((end - start)) s"
if [ "$status" -ne 0 ] || ! grep -q "^[0-9]* passed, 0 failed" "$build/run.log"; then
  echo "model check: FAIL"
  exit 1
fi
echo "model check: PASS"
