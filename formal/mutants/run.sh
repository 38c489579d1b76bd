#!/usr/bin/env bash
# Mutant survivor proofs and tests
set -uo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
repo="$(cd "$here/../.." && pwd)"
src="$(cd "${1:-$repo}" && pwd)" || { echo "no source root ${1:-}"; echo "0 passed, 1 failed"; exit 1; }
if [[ "$src" == "$repo" ]]; then
  build="$repo/build/mutants"
else
  build="$(dirname "$src")/mutants"
fi
build="${MUTANTS_BUILD:-$build}"
jobs="${JOBS:-4}"
time_limit="${TIME_LIMIT:-600}"
export PDK_ROOT="${PDK_ROOT:-/opt/pdk}"
passed=0
failed=0

for tool in sby yosys yosys-abc z3 verilator python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
if (( jobs > 4 )); then
  jobs=4
fi
mkdir -p "$build"
cd "$repo"

# Release 1.1 carries a code change flag beside the swept delay, and its own survivors.
# Release 1.4 adds clock gates with a scan_en port, and its draw calls mutant 94 of the
# earlier releases 93 and their mutant 105 103.
# Release 1.6 gives the ring crossing a ready input and draws the same survivors under
# other numbers, none of them in the ring. Release 1.7 draws them again, with mutant 32
# as 1.6's 31, and one in the ring, 26, which its own ring miter proves.
marks_mutant=6
gate_mutant=32
ring_mutants=1
ring17_mutants=0
if grep -q so_bit "$src/rtl/hs_ring.sv"; then
  release=1.7
  defines="-D CODE_CHANGE -D CLOCK_GATES"
  mutants=(7 26 32 92 103)
  visible=(row_valid_reset res_valid_reset short_count gate_short take_in_reset)
  sweep_tau_mutant=92
  marks_mutant=7
  gate_mutant=32
  ring_mutants=0
  ring17_mutants=1
elif grep -q cmd_ready "$src/rtl/hs_ring.sv"; then
  release=1.6
  defines="-D CODE_CHANGE -D CLOCK_GATES"
  mutants=(7 31 92 103)
  visible=(row_valid_reset res_valid_reset short_count gate_short)
  sweep_tau_mutant=92
  marks_mutant=7
  gate_mutant=31
  ring_mutants=0
elif grep -q u_lane_gate "$src/rtl/hs_sample_buffer.sv"; then
  release=1.4
  defines="-D CODE_CHANGE -D CLOCK_GATES"
  mutants=(6 10 14 32 93 103)
  visible=(row_valid_reset taken_reset acknowledge_early res_valid_reset short_count gate_short)
  sweep_tau_mutant=93
elif grep -q swept_change "$src/rtl/hs_sweep_ctrl.sv"; then
  release=1.1
  defines="-D CODE_CHANGE"
  mutants=(6 10 14 32 94 105)
  visible=(row_valid_reset taken_reset acknowledge_early res_valid_reset short_count gate_short)
  sweep_tau_mutant=94
else
  release=1.0
  defines=""
  mutants=(6 10 14 94 103 105)
  visible=(row_valid_reset taken_reset acknowledge_early res_valid_reset short_count)
  sweep_tau_mutant=94
fi
echo "== release $release sources in $src, build in $build"

pass() {
  echo "pass $1"
  passed=$((passed + 1))
}

fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
}

elapsed() {
  echo "$(( $(date +%s) - $1 )) s"
}

# Copy the RTL once for each mutant and each visible mutation
echo "== mutated copies in $build/copies"
python3 "$here/mutate.py" --rtl "$src/rtl" --out "$build/copies" --release "$release" "${mutants[@]}" "${visible[@]}" \
  --also "$here/ring_slice.sv" "$here/ring_slice_17.sv" "$here/track_slice.sv" || { echo "0 passed, 1 failed"; exit 1; }

# Run one sby task in its own folder
prove() {
  local file="$1" task="$2"
  rm -rf "$build/$task"
  if [[ "$src" == "$repo" && "$build" == "$repo/build/mutants" ]]; then
    (cd "$here" && timeout "$time_limit" sby -f -d "$build/$task" "$file" "$task" > "$build/$task.log" 2>&1)
    return
  fi

  # Point the job at the other sources and build folder, and read it from stdin
  (cd "$here" && sed -e "s|\.\./\.\./rtl/|$src/rtl/|" -e "s|\.\./\.\./tb/|$src/tb/|" -e "s|\.\./\.\./build/mutants/|$build/|" \
                     -e "s|/copies/6/|/copies/$marks_mutant/|" \
                     -e "s|-D SYNTHESIS|-D SYNTHESIS $defines|" "$file" \
     | timeout "$time_limit" sby -f -d "$build/$task" -T "$task" > "$build/$task.log" 2>&1)
}

# Start sby tasks side by side, at most $jobs at a time
prove_all() {
  local file="$1"
  shift
  for task in "$@"; do
    while (( $(jobs -rp | wc -l) >= jobs )); do
      wait -n || true
    done
    echo "start $task"
    prove "$file" "$task" &
  done
  wait
}

# A proof passes only in full, by induction or PDR
judge_proof() {
  local task="$1" what="$2"
  local status
  status="$(cut -d' ' -f1 "$build/$task/status" 2>/dev/null || echo MISSING)"
  if [[ "$status" == PASS ]] && grep -q "^mode prove" "$build/$task/config.sby"; then
    pass "$task: $what proved in $(sed -n 's/.*summary: Elapsed clock time.*(\([0-9]*\))$/\1/p' "$build/$task.log") s"
  else
    fail "$task: $what not proved ($status), see $build/$task.log"
  fi
}

# The first steps, which the signal correspondence leaves to a bounded check
judge_start() {
  local task="$1" what="$2"
  local status
  status="$(cut -d' ' -f1 "$build/$task/status" 2>/dev/null || echo MISSING)"
  if [[ "$status" == PASS ]]; then
    pass "$task: $what checked"
  else
    fail "$task: $what not checked ($status), see $build/$task.log"
  fi
}

# A visible mutation must break the miter with a trace from reset on the output check
judge_control() {
  local task="$1" harness="$2"
  local status
  status="$(cut -d' ' -f1 "$build/$task/status" 2>/dev/null || echo MISSING)"
  if [[ "$status" == FAIL ]] && grep -q "failed assertion .*$harness" "$build/$task.log"; then
    pass "$task: the miter rejects a visible mutation ($(grep -o 'failed assertion.*' "$build/$task.log" | head -1))"
  else
    fail "$task: the miter did not reject a visible mutation ($status), see $build/$task.log"
  fi
}

# Sweep control: mutant 6 (7 of release 1.6) and a lost reset on row_valid
start=$(date +%s)
echo "== sweep control miter"
gate_files=("$src/rtl/hs_clock_gate.sv" "$src/tb/models/sg13g2_slgcp_1.v")
sweep_files=("$src/rtl/hs_sweep_ctrl.sv" "${gate_files[@]}")
python3 "$here/registers.py" --top hs_sweep_ctrl --own marks_addr --defines="$defines" --json "$build/sweep_ctrl.json" \
  --out "$build/sweep_ctrl_marks_addr.svh" "${sweep_files[@]}"
python3 "$here/registers.py" --top hs_sweep_ctrl --own marks_addr --untied row_valid --ties-only --defines="$defines" \
  --json "$build/sweep_ctrl.json" --out "$build/sweep_ctrl_row_valid.svh" "${sweep_files[@]}"
prove_all sweep_ctrl.sby marks_addr row_valid
judge_proof marks_addr "mutant $marks_mutant"
judge_control row_valid "sweep_ctrl_miter.sv"
echo "sweep control miter took $(elapsed "$start")"

# Ring crossing: mutants 10 and 14, a lost reset on taken and an early acknowledge
if (( ring_mutants )); then
start=$(date +%s)
echo "== ring crossing miter"
ring_files=("$src/rtl/hs_sync_2ff.sv" "$src/rtl/hs_reset_sync.sv" "$src/rtl/hs_ring.sv" "${gate_files[@]}"
            "$here/ring_slice.sv")
python3 "$here/registers.py" --top hs_ring_slice --defines="$defines" --own u_ring.u_request_sync.meta --json "$build/ring.json" \
  --out "$build/ring_meta_reset.svh" "${ring_files[@]}"
python3 "$here/registers.py" --top hs_ring_slice --defines="$defines" --json "$build/ring.json" \
  --out "$build/ring_request_seen.svh" "${ring_files[@]}"
python3 "$here/registers.py" --top hs_ring_slice --defines="$defines" --untied u_ring.taken --ties-only --json "$build/ring.json" \
  --out "$build/ring_taken_reset.svh" "${ring_files[@]}"
python3 "$here/registers.py" --top hs_ring_slice --defines="$defines" --ties-only --json "$build/ring.json" \
  --out "$build/ring_acknowledge_early.svh" "${ring_files[@]}"
prove_all ring.sby meta_reset request_seen taken_reset acknowledge_early
judge_proof meta_reset "mutant 10"
judge_proof request_seen "mutant 14"
judge_control taken_reset "ring_miter.sv"
judge_control acknowledge_early "ring_miter.sv"
echo "ring crossing miter took $(elapsed "$start")"
fi

# Ring crossing of release 1.7: mutant 26, and an update taken in the ring reset. The ring
# reads acknowledge ahead of its declaration, which synthesis takes and the proof's reader
# is told to take. The proof of mutant 26 takes about 13 minutes, so its time limit is tripled.
if (( ring17_mutants )); then
start=$(date +%s)
echo "== ring crossing miter of release 1.7"
ring17_files=("$src/rtl/hs_sync_2ff.sv" "$src/rtl/hs_reset_sync.sv" "$src/rtl/hs_ring.sv" "${gate_files[@]}"
              "$here/ring_slice_17.sv")
for task in update_stuck take_in_reset; do
  python3 "$here/registers.py" --top hs_ring_slice17 --defines="$defines --allow-use-before-declare" --ties-only \
    --json "$build/ring17.json" \
    --out "$build/ring17_$task.svh" "${ring17_files[@]}"
done
time_limit=$(( time_limit * 3 )) prove_all ring17.sby update_stuck take_in_reset
judge_proof update_stuck "mutant 26"
judge_control take_in_reset "ring_miter_17.sv"
echo "ring crossing miter of release 1.7 took $(elapsed "$start")"
fi

# Sweep, correlator and estimator: mutant 94 (93 of release 1.4) in two steps, and a lost reset on res_valid.
# Each mutant register reads the original one in the first step, so both copies start from
# one state, whatever the registers without reset hold.
start=$(date +%s)
echo "== sweep, correlator and estimator miter"
track="$build/track"
mkdir -p "$track"

# Unmap the enables that the gate folding leaves on the gated registers of release 1.4 on. A first-step
# tie only changes what a register reads, so an enable flop that is not loaded in the first
# step would keep its own start value.
if [[ "$release" == 1.4 || "$release" == 1.6 || "$release" == 1.7 ]]; then
  unmap_enables="dffunmap"
else
  unmap_enables=""
fi

prepare_track() {
  local task="$1" define="$2" copy="$3" own="$4"
  local folder="$track/$task"
  local mutant="$build/copies/$copy/renamed"
  local units=(hs_clock_gate hs_sweep_ctrl hs_lag_tree hs_correlator hs_cordic hs_phase_loop hs_kalman
               hs_divider hs_estimator)
  local sources=("$src/tb/models/sg13g2_slgcp_1.v")
  local unit
  mkdir -p "$folder"
  for unit in "${units[@]}"; do
    sources+=("$src/rtl/$unit.sv")
  done
  sources+=("$here/track_slice.sv")
  for unit in "${units[@]}"; do
    sources+=("$mutant/$unit.sv")
  done
  sources+=("$mutant/track_slice.sv" "$here/track_miter.sv")

  # Elaborate twice when the register pairs change what the checks reach
  : > "$folder/track_pairs.svh"
  for pass_number in 1 2; do
    cat > "$folder/prepare.ys" <<EOF
read_verilog -formal $here/formal_steps.v
read_slang -D SYNTHESIS ${defines:+$defines }$define -I $here -I $folder --top track_miter ${sources[*]}
prep -top track_miter
formalff -declockgate
$unmap_enables
memory_map
opt_clean
write_json $folder/base.json
write_rtlil $folder/base.il
EOF
    yosys -q -l "$folder/prepare.log" -s "$folder/prepare.ys" > /dev/null || return 1
    python3 "$here/ties.py" --json "$folder/base.json" --own $own --script "$folder/ties.ys" \
      --pairs "$folder/pairs.svh" > "$folder/ties.log" || return 1
    if cmp -s "$folder/pairs.svh" "$folder/track_pairs.svh" || [[ "$define" != *READ_GUARD* ]]; then
      break
    fi
    cp "$folder/pairs.svh" "$folder/track_pairs.svh"
  done
  yosys -q -p "read_rtlil $folder/base.il; script $folder/ties.ys; write_rtlil $folder/tied.il" > /dev/null || return 1
  python3 "$here/ties.py" --tied "$folder/tied.il" --script "$folder/ties.ys" --out "$track/$task.il" \
    >> "$folder/ties.log" || return 1
  echo "prepared $task: $(head -1 "$folder/ties.log")"
}

prepare_track sweep_tau_guard "-D READ_GUARD" "$sweep_tau_mutant" mutant_sweep_tau || fail "sweep_tau_guard: miter not prepared"
prepare_track sweep_tau "-D GUARDED_READ" "$sweep_tau_mutant" mutant_sweep_tau || fail "sweep_tau: miter not prepared"
prepare_track res_valid "" res_valid_reset mutant_front.res_valid || fail "res_valid: miter not prepared"
prepare_track short_count "" short_count "" || fail "short_count: miter not prepared"
prove_all track.sby sweep_tau_guard sweep_tau sweep_tau_start res_valid short_count
judge_proof sweep_tau_guard "the read guard of mutant $sweep_tau_mutant"
judge_proof sweep_tau "mutant $sweep_tau_mutant from the second step on, with the read guard"
judge_start sweep_tau_start "mutant $sweep_tau_mutant in the first three steps"
judge_control res_valid "track_miter.sv"
judge_control short_count "track_miter.sv"
echo "sweep, correlator and estimator miter took $(elapsed "$start")"

# Correlator: mutant 32 of release 1.1 on (31 of release 1.6), and a clock gate that misses the tree stage
prepare_correlator() {
  local task="$1" define="$2" copy="$3"
  local folder="$build/correlator/$task"
  local mutant="$build/copies/$copy/renamed"
  local units=(hs_clock_gate hs_lag_tree hs_correlator)
  local sources=("$src/tb/models/sg13g2_slgcp_1.v")
  local unit
  mkdir -p "$folder"
  for unit in "${units[@]}"; do
    sources+=("$src/rtl/$unit.sv")
  done
  for unit in "${units[@]}"; do
    sources+=("$mutant/$unit.sv")
  done
  sources+=("$here/correlator_miter.sv")

  cat > "$folder/prepare.ys" <<EOF
read_verilog -formal $here/formal_steps.v
read_slang -D SYNTHESIS ${defines:+$defines }$define -I $here --top correlator_miter ${sources[*]}
prep -top correlator_miter
formalff -declockgate
memory_map
opt_clean
write_json $folder/base.json
write_rtlil $folder/base.il
EOF
  yosys -q -l "$folder/prepare.log" -s "$folder/prepare.ys" > /dev/null || return 1
  python3 "$here/ties.py" --top correlator_miter --json "$folder/base.json" --script "$folder/ties.ys" \
    > "$folder/ties.log" || return 1
  yosys -q -p "read_rtlil $folder/base.il; script $folder/ties.ys; write_rtlil $folder/tied.il" > /dev/null || return 1
  python3 "$here/ties.py" --tied "$folder/tied.il" --script "$folder/ties.ys" --out "$build/correlator/$task.il" \
    >> "$folder/ties.log" || return 1
  echo "prepared $task: $(head -1 "$folder/ties.log")"
}

if [[ "$release" != 1.0 ]]; then
  start=$(date +%s)
  echo "== correlator miter"
  prepare_correlator gate_enable "-D GATE_INVARIANTS" "$gate_mutant" || fail "gate_enable: miter not prepared"
  prepare_correlator gate_short "" gate_short || fail "gate_short: miter not prepared"
  prove_all correlator.sby gate_enable gate_short
  judge_proof gate_enable "mutant $gate_mutant"
  judge_control gate_short "correlator_miter.sv"
  echo "correlator miter took $(elapsed "$start")"
fi

# Top-level testbench: the CTRL.int_len write in the latch cycle, on the original and on mutant 103.
# The sign-off catches this change itself from release 1.1 on. Mutant 103 of release 1.4 is
# another change, mutant 105 of the earlier releases, which is copied and listed only.
if [[ "$release" != 1.0 ]]; then
  echo "$passed passed, $failed failed"
  [[ $failed -eq 0 ]]
  exit
fi
start=$(date +%s)
echo "== testbench run int_len_latch"
TB_BUILD="$build/tb/original" tb/run.sh int_len_latch > "$build/tb_original.log" 2>&1 &
TB_BUILD="$build/tb/103" TB_DESIGN="$(ls "$build"/copies/103/rtl/*.sv | tr '\n' ' ')" \
  tb/run.sh int_len_latch > "$build/tb_103.log" 2>&1 &
wait
if grep -q "^1 passed, 0 failed" "$build/tb_original.log"; then
  pass "int_len_latch on the original RTL"
else
  fail "int_len_latch on the original RTL, see $build/tb_original.log"
fi
if grep -q "^0 passed, 1 failed" "$build/tb_103.log" \
     && grep -q "BENCH FAIL at .*profile word" "$build/tb/103/logs/int_len_latch.log"; then
  pass "int_len_latch rejects mutant 103 ($(grep -m 1 -o 'profile word .*' "$build/tb/103/logs/int_len_latch.log"))"
else
  fail "int_len_latch did not reject mutant 103, see $build/tb_103.log"
fi
echo "testbench runs took $(elapsed "$start")"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
