#!/usr/bin/env bash
# Clock report against a skew bound that the tree misses

set -u
cd "$(dirname "$0")/../.."

layout=${1:-build/pnr/final.def}
work=build/own/bad_skew
mkdir -p "$work"

# Lower the skew bound to 50 ps in a copy of the settings
echo "lowering the clock skew bound to 0.05 ns"
sed 's/^set clock_skew_bound .*/set clock_skew_bound 0.05/' flow/settings.tcl > "$work/settings.tcl"
grep -q '^set clock_skew_bound 0.05$' "$work/settings.tcl" || { echo "FAIL clock report on a low skew bound: no bound to lower"; exit 1; }

# The report must fail on it, in the functional mode alone
python3 scripts/clock_report.py --def "$layout" --out "$work" --settings "$work/settings.tcl" \
  --mode func=constraints/hoist_sync_func_case.sdc,constraints/hoist_sync_func.sdc > "$work/run.log" 2>&1
status=$?
grep 'over the bound' "$work/run.log" | head -n 4
tail -n 1 "$work/run.log"
if [ $status -ne 0 ] && tail -n 1 "$work/run.log" | grep -q '^FAIL'; then
  echo "PASS clock report on a low skew bound: the report failed as it must (exit $status)"
  exit 0
fi
echo "FAIL clock report on a low skew bound: the report passed"
exit 1
