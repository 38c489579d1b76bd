#!/usr/bin/env bash
# Release testbench runs with a port trace

set -u

period=""
if [ "${1:-}" = "--period" ]; then
  period=$2
  shift 2
fi
if [ $# -lt 4 ]; then
  echo "usage: $0 [--period NS] LABEL SOURCE_FOLDER OUTPUT_FOLDER RUN..." >&2
  exit 2
fi
label=$1
root=$(pwd)
source_dir=$(cd "$2" 2>/dev/null && pwd) || { echo "$label FAIL, no source folder $2"; exit 2; }
mkdir -p "$3"
out=$(cd "$3" && pwd)
shift 3

# Start from an empty trace folder, so that no trace of an earlier run is compared
traces=$out/traces
rm -rf "$traces" "$out/logs" "$out/passed"
mkdir -p "$traces"

# List the release's design files, with the trace module bound into hoist_sync
files=$(python3 -c 'import json, sys; folder = sys.argv[1]
print(" ".join(folder + "/" + name for name in json.load(open(folder + "/design.json"))["files"]))' "$source_dir") \
  || { echo "$label FAIL, cannot read $source_dir/design.json"; exit 2; }
design="+define+LOCKSTEP_TRACE_DIR=\"$traces\" $root/tests/lockstep/hs_lockstep_trace.sv $files"

# Start each run through a script that sets the clock period
# tb/run.sh adds +period_ns=7.5 after the run's name, and the simulator takes
# the first +period_ns, so the model is linked under another name and the script
# puts the period first. A failing run would stop at its tenth error, before the
# trace's end line is written, so the script also raises the bench's error limit
# and the simulator's, which the simulator takes from the last such plusarg. Each
# run then goes on to the end of its cases.
if [ -n "$period" ]; then
  mkdir -p "$out/obj"
  rm -f "$out/obj/Vhoist_sync_tb_model"
  printf '#!/bin/sh\nexec "$(dirname "$0")/Vhoist_sync_tb_model" +period_ns=%s +max_errors=%s "$@" %s\n' \
    "$period" 100000 +verilator+error+limit+100001 > "$out/obj/Vhoist_sync_tb"
  chmod +x "$out/obj/Vhoist_sync_tb"
  design="-o Vhoist_sync_tb_model $design"
  echo "$label clock period $period ns on every run, each to the end of its cases"
fi

# Run the release's own tb/run.sh, which builds with Verilator in TB_BUILD
echo "$label $source_dir: $# runs, traces in $traces"
TB_BUILD=$out TB_DESIGN=$design "$source_dir/tb/run.sh" "$@" 2>&1 | tee "$out/run.log" | sed -u "s/^/$label  /"
status=${PIPESTATUS[0]}
closing=$(tail -n 1 "$out/run.log")

# Refuse a run that did not take the period
if [ -n "$period" ] && grep -q '^built in ' "$out/run.log"; then
  stated=$(printf '%.3f' "$period")
  for run in "$@"; do
    if [ ! -f "$out/logs/$run.log" ]; then
      echo "$label FAIL, $run left no log in $out/logs"
      exit 2
    fi
    if ! grep -q "clk period $stated ns" "$out/logs/$run.log"; then
      echo "$label FAIL, $run did not state a clock period of $stated ns, see $out/logs/$run.log"
      exit 2
    fi
  done
  echo "$label all $# runs state a clock period of $stated ns"
fi

if [ "$status" -ne 0 ] || [ "$closing" != "$# passed, 0 failed" ]; then
  echo "$label FAIL, the testbench failed (exit $status, '$closing'), see $out/run.log"
  exit 1
fi
touch "$out/passed"
echo "$label testbench passed, $(ls "$traces" | wc -l) traces written"
