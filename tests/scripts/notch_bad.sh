#!/usr/bin/env bash
# Notch check against an abstract that blocks the notch

set -u
cd "$(dirname "$0")/../.."

released=${1:-build/views/hoist_sync.lef}
work=build/own/bad_notch
tool=${PNR_TOOL:?run this from make ownchecks-selftest, which sets PNR_TOOL}
mkdir -p "$work"
[ -f "$released" ] || { echo "FAIL notch check: no abstract $released, run make views first"; exit 1; }

# Widen the upper arm's obstructions on Metal2 to Metal5 over the notch
awk '/^ *LAYER / { layer = $2 }
  /^ *RECT +0\.000 691\.740 1216\.320 1383\.480 ;/ && layer ~ /^Metal[2-5]$/ { sub(/1216\.320 1383\.480/, "2211.840 1383.480") }
  { print }' "$released" > "$work/blocked.lef"
changed=$(diff "$released" "$work/blocked.lef" | grep -c '^>')
[ "$changed" -eq 4 ] || { echo "FAIL notch check: $changed obstructions widened, expected 4"; exit 1; }
echo "widened the obstructions of 4 layers over the notch"

# The check must fail on the copy
echo "running the notch check on $work/blocked.lef"
if VIEWS_NOTCH_LEF="$work/blocked.lef" VIEWS_NOTCH_DIR="$work/run" \
    "$tool" -threads 4 -no_init -no_splash -exit scripts/views_notch.tcl > "$work/run.log" 2>&1; then
  echo "FAIL notch check: it passed with the notch blocked"
  exit 1
fi
grep '^views: FAIL' "$work/run.log" | head -n 1
echo "PASS notch check: it failed with the notch blocked as it must"
