#!/usr/bin/env bash
# Hoist-SYNC testbench runs

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

all_runs=(workload integrate64 track zero,int_len_latch edge periods overrun ring reset_core reset_ring reset_start reset_loop)
if [ $# -gt 0 ]; then
  runs=("$@")
else
  runs=("${all_runs[@]}")
fi

build=${TB_BUILD:-$root/build/tb}
logs=$build/logs
mkdir -p "$build" "$logs"

# Collect the design, the kit memories and the cell models
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
design=${TB_DESIGN:-$(ls rtl/*.sv 2>/dev/null | tr '\n' ' ')}
if [ -z "$design" ]; then
  echo "no design files in rtl/"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
models=()
for name in 64x64 256x16 256x48; do
  models+=("$sram/RM_IHPSG13_1P_${name}_c2_bm_bist.v")
done
models+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
if ls tb/models/*.v >/dev/null 2>&1; then
  models+=(tb/models/*.v)
fi
for file in "${models[@]}"; do
  if [ ! -f "$file" ]; then
    echo "missing model $file"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
done

# Build once
echo "building the testbench in $build/obj"
start=$(date +%s)
# shellcheck disable=SC2086
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --timescale 1ns/1ps \
    -DFUNCTIONAL --top-module hoist_sync_tb -Mdir "$build/obj" \
    tb/hoist_sync_tb.sv $design "${models[@]}" >"$logs/build.log" 2>&1; then
  tail -n 30 "$logs/build.log"
  echo "build failed, see $logs/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Run each, from the repository root
passed=0
failed=0
total_start=$(date +%s%N)
for run in "${runs[@]}"; do
  extra=()
  if [ "$run" = reset_start ]; then
    extra=(+verilator+rand+reset+2 +verilator+seed+7)
  fi
  log=$logs/$run.log
  run_start=$(date +%s%N)
  timeout 300 "$build/obj/Vhoist_sync_tb" +test="$run" +verilator+error+limit+10 "${extra[@]}" \
    +period_ns=7.5 >"$log" 2>&1
  status=$?
  tenths=$(( ($(date +%s%N) - run_start) / 100000000 ))
  # Skip the simulator's own closing lines, which start with a dash
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf '%-12s pass  %4d.%d s\n' "$run" $((tenths / 10)) $((tenths % 10))
  else
    failed=$((failed + 1))
    printf '%-12s FAIL  %4d.%d s  (exit %d, %s)\n' "$run" $((tenths / 10)) $((tenths % 10)) "$status" "$log"
    grep -m 5 "BENCH FAIL" "$log" | sed 's/^/    /'
  fi
done
tenths=$(( ($(date +%s%N) - total_start) / 100000000 ))
printf 'all runs took %d.%d s\n' $((tenths / 10)) $((tenths % 10))

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
