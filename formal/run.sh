#!/usr/bin/env bash
# Read pipeline proof
set -euo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
repo="$(cd "$here/.." && pwd)"
build="${FORMAL_BUILD:-$repo/build/formal}"
jobs="${JOBS:-2}"
time_limit="${TIME_LIMIT:-2400}"
proofs=(lags8 lags12 repeat tree)
passed=0
failed=0

if ! command -v sby > /dev/null; then
  echo "sby not found"
  exit 1
fi
mkdir -p "$build"

# Start one task in its own folder
start() {
  local task="$1"
  rm -rf "$build/$task"
  echo "start $task"
  (cd "$here" && timeout "$time_limit" sby -f -d "$build/$task" read_latency.sby "$task" \
     > "$build/$task.log" 2>&1 || true) &
}

# Run every task, at most $jobs at a time
for task in "${proofs[@]}" short_bound; do
  while (( $(jobs -rp | wc -l) >= jobs )); do
    wait -n || true
  done
  start "$task"
done
wait

# Every proof must pass in full
for task in "${proofs[@]}"; do
  status="$(cut -d' ' -f1 "$build/$task/status" 2>/dev/null || echo MISSING)"
  if [[ "$status" == PASS ]] && grep -q "successful proof by k-induction" "$build/$task.log"; then
    echo "pass $task"
    passed=$((passed + 1))
  else
    echo "FAIL $task: $status, see $build/$task.log"
    failed=$((failed + 1))
  fi
done

# The check must reject an update expected one edge early
status="$(cut -d' ' -f1 "$build/short_bound/status" 2>/dev/null || echo MISSING)"
if [[ "$status" != PASS && "$status" != ERROR && "$status" != MISSING ]] \
     && grep -q "failed assertion .*hs_formal_top.sv" "$build/short_bound.log"; then
  echo "pass short_bound: a four-edge bound is refused ($status)"
  passed=$((passed + 1))
else
  echo "FAIL short_bound: a four-edge bound was not refused ($status), see $build/short_bound.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
