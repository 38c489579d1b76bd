#!/usr/bin/env bash
# Broadcast record of a layout with one broadcast net unrouted

set -u
cd "$(dirname "$0")/../.."

layout=${1:-build/pnr/final.def}
work=build/own/bad_broadcast
mkdir -p "$work"

# Drop the wiring of row bit 0 from a copy of the layout
echo "removing the routes of u_sample_buffer.row_data[0] from a copy of $layout"
python3 - "$layout" "$work/final.def" <<'PY'
import sys
source, target = sys.argv[1:]
dropping = False
removed = 0
with open(source) as text, open(target, "w") as out:
    for line in text:
        words = line.split()
        if words[:2] == ["-", "u_sample_buffer.row_data\\[0\\]"]:
            dropping = True
            out.write(line.rstrip() + (" ;\n" if not line.rstrip().endswith(";") else "\n"))
            continue
        if dropping:
            removed += 1
            dropping = not line.rstrip().endswith(";")
            continue
        out.write(line)
print(f"{removed} route lines removed")
sys.exit(0 if removed else 1)
PY
[ $? -eq 0 ] || { echo "FAIL broadcast record on an unrouted net: nothing removed"; exit 1; }

# The record must fail on it, with no committed figures to differ from
python3 scripts/broadcast_record.py --def "$work/final.def" --spef "${layout%.def}.spef" --committed '' \
  --output "$work/broadcast_record.rst" --log "$work/broadcast.log" > "$work/run.log" 2>&1
status=$?
tail -n 4 "$work/run.log"
if [ $status -ne 0 ] && tail -n 1 "$work/run.log" | grep -q '^FAIL'; then
  echo "PASS broadcast record on an unrouted net: the record failed as it must (exit $status)"
  exit 0
fi
echo "FAIL broadcast record on an unrouted net: the record passed"
exit 1
