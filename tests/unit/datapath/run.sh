#!/usr/bin/env bash
# Datapath unit tests
set -euo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
repo="$(cd "$here/../../.." && pwd)"
rtl="${RTL_DIR:-$repo/rtl}"
build="${BUILD_DIR:-$repo/build/dp/unit}"
threads="${THREADS:-2}"
kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
models=(
  "$repo/tb/models/sg13g2_slgcp_1.v"
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$kit/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$kit/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
)
units=(hs_sweep_ctrl hs_sample_buffer hs_code_store hs_lag_tree hs_correlator hs_sram_64x64 hs_sram_256x16)
passed=0
failed=0

for model in "${models[@]}"; do
  if [[ ! -f "$model" ]]; then
    echo "missing model $model"
    exit 1
  fi
done
mkdir -p "$build"

# Lint every source with the top and each datapath unit on top
lint() {
  local name="$1"
  shift
  echo "== lint $name"
  if timeout 600 verilator --lint-only -Wall -DFUNCTIONAL "$here/kit_models.vlt" "${models[@]}" \
       "$rtl"/*.sv "$@" > "$build/lint_$name.log" 2>&1; then
    passed=$((passed + 1))
  else
    cat "$build/lint_$name.log"
    echo "FAIL lint $name"
    failed=$((failed + 1))
  fi
}

for lags in 8 10 12; do
  lint "top_lags$lags" --top-module hoist_sync -GLAGS=$lags
done
lint top_repeat --top-module hoist_sync -GREPEAT_BROADCAST=1
for unit in "${units[@]}"; do
  lint "$unit" --top-module "$unit"
done

# Simulate each configuration against the correlation formula
simulate() {
  local name="$1"
  shift
  local dir="$build/$name"
  echo "== simulate $name ($*)"
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! timeout 900 verilator --binary --timing -j "$threads" -DFUNCTIONAL -Wno-fatal \
         --top-module tb_datapath --Mdir "$dir" "$here/kit_models.vlt" "${models[@]}" \
         "$rtl"/hs_*.sv "$here/tb_datapath.sv" "$@" > "$dir/build.log" 2>&1; then
    tail -30 "$dir/build.log"
    echo "FAIL build $name"
    failed=$((failed + 1))
    return
  fi
  if timeout 900 "$dir/Vtb_datapath" > "$dir/run.log" 2>&1 \
       && grep -q "^1 passed, 0 failed" "$dir/run.log"; then
    grep "^\[tb\] \(sweep\|SWEEP\).*" "$dir/run.log" | tail -3
    passed=$((passed + 1))
  else
    grep -v "^\[tb\] SWEEP" "$dir/run.log" | tail -30
    echo "FAIL simulate $name"
    failed=$((failed + 1))
  fi
}

simulate lags8 -GLAGS=8 -GSEED=1
simulate lags12 -GLAGS=12 -GSEED=7
simulate lags10_repeat -GLAGS=10 -GREPEAT_BROADCAST=1 -GSEED=3

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
