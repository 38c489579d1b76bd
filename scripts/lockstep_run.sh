#!/usr/bin/env bash
# Release testbench runs with a port trace

set -u

if [ $# -lt 4 ]; then
  echo "usage: $0 LABEL SOURCE_FOLDER OUTPUT_FOLDER RUN..." >&2
  exit 2
fi
label=$1
root=$(pwd)
source_dir=$(cd "$2" 2>/dev/null && pwd) || { echo "$label FAIL, no source folder $2"; exit 1; }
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
  || { echo "$label FAIL, cannot read $source_dir/design.json"; exit 1; }
design="+define+LOCKSTEP_TRACE_DIR=\"$traces\" $root/tests/lockstep/hs_lockstep_trace.sv $files"

# Run the release's own tb/run.sh, which builds with Verilator in TB_BUILD
echo "$label $source_dir: $# runs, traces in $traces"
TB_BUILD=$out TB_DESIGN=$design "$source_dir/tb/run.sh" "$@" 2>&1 | tee "$out/run.log" | sed -u "s/^/$label  /"
status=${PIPESTATUS[0]}
closing=$(tail -n 1 "$out/run.log")
if [ "$status" -ne 0 ] || [ "$closing" != "$# passed, 0 failed" ]; then
  echo "$label FAIL, the testbench failed (exit $status, '$closing'), see $out/run.log"
  exit 1
fi
touch "$out/passed"
echo "$label testbench passed, $(ls "$traces" | wc -l) traces written"
