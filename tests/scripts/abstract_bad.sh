#!/usr/bin/env bash
# Abstract comparison against a moved pin and another outline

set -u
cd "$(dirname "$0")/../.."

released=${1:-build/views/hoist_sync.lef}
work=build/own/bad_abstract
mkdir -p "$work"
[ -f "$released" ] || { echo "FAIL abstract comparison: no abstract $released, run make views first"; exit 1; }

# Move one pin, then the notch corner, each in a copy
first_rect=$(grep -m 1 -n '^ *RECT' "$released" | cut -d: -f1)
awk -v line="$first_rect" 'NR == line { $2 = $2 + 0.48; $4 = $4 + 0.48; print "        " $0; next } { print }' \
  "$released" > "$work/moved_pin.lef"
sed 's/^\( *POLYGON .*\) 1216\.320 /\1 1216.800 /' "$released" > "$work/other_outline.lef"
cmp -s "$released" "$work/moved_pin.lef" && { echo "FAIL abstract comparison: no pin to move"; exit 1; }
cmp -s "$released" "$work/other_outline.lef" && { echo "FAIL abstract comparison: no outline to change"; exit 1; }

# The comparison must pass on the abstract itself and fail on each copy
python3 scripts/compare_abstract.py --released "$released" --new "$released" > "$work/same.log" 2>&1 \
  || { echo "FAIL abstract comparison: it fails on equal abstracts"; exit 1; }
for copy in moved_pin other_outline; do
  echo "comparing with $copy"
  if python3 scripts/compare_abstract.py --released "$released" --new "$work/$copy.lef" > "$work/$copy.log" 2>&1; then
    echo "FAIL abstract comparison: it passed on $copy"
    exit 1
  fi
  tail -n 1 "$work/$copy.log"
done
echo "PASS abstract comparison: it failed on both spoiled copies as it must"
