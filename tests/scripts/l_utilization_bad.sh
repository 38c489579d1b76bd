#!/usr/bin/env bash
# L utilization against a limit that the layout exceeds

set -u
cd "$(dirname "$0")/../.."

layout=${1:-build/pnr/final.def}
start=${2:-build/pnr/floorplan.def}
work=build/own/bad_utilization
mkdir -p "$work"

# Lower the utilization limit to 0.30 in a copy of the settings
echo "lowering the placed utilization limit to 0.30"
sed 's/^set max_placed_utilization .*/set max_placed_utilization 0.30/' flow/settings.tcl > "$work/settings.tcl"
grep -q '^set max_placed_utilization 0.30$' "$work/settings.tcl" || { echo "FAIL L utilization on a low limit: no limit to lower"; exit 1; }

# The check must fail on it
python3 scripts/l_utilization.py --def "$layout" --start-def "$start" --settings "$work/settings.tcl" > "$work/run.log" 2>&1
status=$?
tail -n 2 "$work/run.log"
if [ $status -ne 0 ] && tail -n 1 "$work/run.log" | grep -q '^FAIL'; then
  echo "PASS L utilization on a low limit: the check failed as it must (exit $status)"
  exit 0
fi
echo "FAIL L utilization on a low limit: the check passed"
exit 1
