#!/usr/bin/env bash
# Clock report against a clock-path slew limit that no tree meets

set -u
cd "$(dirname "$0")/../.."

layout=${1:-build/pnr/final.def}
work=build/own/bad_clock
mkdir -p "$work"

# Limit the clock-path slew to 10 ps on top of the functional constraints
echo "writing a 10 ps clock-path slew limit"
echo "set_max_transition -clock_path 0.010 [all_clocks]" > "$work/tight.sdc"

# The report must fail on it
python3 scripts/clock_report.py --def "$layout" --out "$work" \
  --mode func=constraints/hoist_sync_func_case.sdc,constraints/hoist_sync_func.sdc,$work/tight.sdc \
  > "$work/run.log" 2>&1
status=$?
grep -E '^(func|  over)' "$work/run.log" | grep -v ' tree \| flops \| macros \| ports ' | head -n 8
tail -n 1 "$work/run.log"
if [ $status -ne 0 ] && tail -n 1 "$work/run.log" | grep -q '^FAIL'; then
  echo "PASS clock report on a tight slew limit: the report failed as it must (exit $status)"
  exit 0
fi
echo "FAIL clock report on a tight slew limit: the report passed"
exit 1
