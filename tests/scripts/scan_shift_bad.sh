#!/usr/bin/env bash
# Scan shift check on a broken chain

set -u
cd "$(dirname "$0")/../.."

source=${1:-build/pnr/final.v}
[ -f "$source" ] || source=build/pnr/place.v
work=build/own/bad_scan
mkdir -p "$work"

# Tie the scan enable of the first scan flop low, so its chain loses the pattern there
echo "tying one scan enable low in a copy of $source"
sed '0,/\.SCE([^)]*)/s//.SCE(1'"'"'b0)/' "$source" > "$work/broken.v"
if cmp -s "$source" "$work/broken.v"; then
  echo "FAIL scan shift on a broken chain: no scan enable found to break"
  exit 1
fi

# The check must fail on it
python3 scripts/scan_shift.py --netlist "$work/broken.v" --build "$work" > "$work/run.log" 2>&1
status=$?
tail -n 12 "$work/run.log"
if [ $status -ne 0 ] && tail -n 1 "$work/run.log" | grep -q '^FAIL'; then
  echo "PASS scan shift on a broken chain: the check failed as it must (exit $status)"
  exit 0
fi
echo "FAIL scan shift on a broken chain: the check passed a broken chain"
exit 1
