#!/usr/bin/env bash
# Scan shift check on a broken chain

set -u
cd "$(dirname "$0")/../.."

# Arguments: the netlist that the check guards, the folder of its testbench sources, a work folder
source=${1:-build/pnr/final.v}
[ -f "$source" ] || source=build/pnr/place.v
sources=${2:-.}
work=${3:-build/own/bad_scan}
mkdir -p "$work"

# Tie the scan enable of the first chained scan flop low, so its chain loses the pattern there.
# Spare flops hold their scan enable on a tie and are in no chain, so they are passed over.
echo "tying one scan enable low in a copy of $source"
python3 - "$source" "$work/broken.v" <<'PY' || { echo "FAIL scan shift on a broken chain: no chained scan enable found to break"; exit 1; }
import re
import sys

source, broken = sys.argv[1:]
text = open(source).read()
for cell in re.finditer(r"sg13g2_sdfrbp\w*\s+(\\?\S+)\s*\((.*?)\);", text, re.S):
    enable = re.search(r"\.SCE\(([^)]*)\)", cell.group(2))
    if cell.group(1).lstrip("\\").startswith("spare_") or not enable or "spare_" in enable.group(1):
        continue
    start = cell.start(2) + enable.start()
    open(broken, "w").write(text[:start] + ".SCE(1'b0)" + text[start + len(enable.group(0)):])
    print(f"tied the scan enable of {cell.group(1)} low")
    sys.exit(0)
sys.exit(1)
PY

# The check must fail on it
python3 scripts/scan_shift.py --netlist "$work/broken.v" --build "$work" \
  --testbench "$sources/tests/scan/hoist_sync_scan_tb.sv" --clock-gate-model "$sources/tb/models/sg13g2_slgcp_1.v" \
  > "$work/run.log" 2>&1
status=$?
tail -n 12 "$work/run.log"
if [ $status -ne 0 ] && tail -n 1 "$work/run.log" | grep -q '^FAIL'; then
  echo "PASS scan shift on a broken chain: the check failed as it must (exit $status)"
  exit 0
fi
echo "FAIL scan shift on a broken chain: the check passed a broken chain"
exit 1
