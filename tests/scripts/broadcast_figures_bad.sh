#!/usr/bin/env bash
# Broadcast record against a committed copy with one figure changed

set -u
cd "$(dirname "$0")/../.."

layout=${1:-build/pnr/final.def}
committed=doc/broadcast_record.rst
work=build/own/bad_broadcast_figures
mkdir -p "$work"

# Change the worst slack in a copy of the committed record
echo "changing the worst slack in a copy of $committed"
python3 - "$committed" "$work/committed.rst" <<'PY'
import re
import sys
source, target = sys.argv[1:]
text = open(source).read()
spoiled, count = re.subn(r"^(Worst slack\s+)(\d+\.\d+)", lambda m: f"{m.group(1)}{float(m.group(2)) + 0.001:.3f}",
                         text, count=1, flags=re.M)
open(target, "w").write(spoiled)
print(f"{count} figure changed")
sys.exit(0 if count else 1)
PY
[ $? -eq 0 ] || { echo "FAIL broadcast figures on a spoiled record: no figure to change"; exit 1; }

# The record must fail against it, on the figures alone
python3 scripts/broadcast_record.py --def "$layout" --spef "${layout%.def}.spef" --committed "$work/committed.rst" \
  --output "$work/broadcast_record.rst" --log "$work/broadcast.log" > "$work/run.log" 2>&1
status=$?
grep -A 2 '^figures differ' "$work/run.log"
tail -n 1 "$work/run.log"
if [ $status -ne 0 ] && tail -n 1 "$work/run.log" | grep -q '^FAIL' && grep -q '^figures differ' "$work/run.log"; then
  echo "PASS broadcast figures on a spoiled record: the record failed as it must (exit $status)"
  exit 0
fi
echo "FAIL broadcast figures on a spoiled record: the record passed"
exit 1
