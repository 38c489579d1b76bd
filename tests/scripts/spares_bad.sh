#!/usr/bin/env bash
# Spare check on spoiled copies of a spared layout

set -u
cd "$(dirname "$0")/../.."

layout=${1:-build/rel12/pnr/final.def}
settings=${2:-rel12/settings.tcl}
revision=${3:-0x02}
mode=${4:-}
work=$(dirname "$layout")/own_spares/bad_spares
check=(python3 scripts/check_spares.py --settings "$settings" --revision "$revision" $mode)
mkdir -p "$work"
[ -f "$layout" ] || { echo "FAIL spare check: no layout $layout, run make rel12-route first"; exit 1; }
copies=$(mktemp -d)
trap 'rm -rf "$copies"' EXIT

# The check must pass on the layout itself
echo "checking the unmodified $layout"
"${check[@]}" --def "$layout" > "$work/unmodified.log" 2>&1
status=$?
tail -n 1 "$work/unmodified.log"
failed=0
if [ $status -ne 0 ] || ! tail -n 1 "$work/unmodified.log" | grep -q '^spares: PASS'; then
  grep '^FAIL' "$work/unmodified.log" | head -n 6
  echo "the check fails on the unmodified layout (exit $status)"
  failed=$((failed + 1))
fi

# Spoil copies: a kind taken out, an input moved, a register moved away, a revision tie moved, and in a
# revision with used spares an input of a used spare left open. A revision reports the register distance
# and does not hold it, so the far register is left out there.
echo "writing spoiled copies in $copies"
python3 - "$layout" "$settings" "$copies" "$mode" > "$work/expected.txt" <<'PY'
import re
import sys

source, settings, folder, mode = sys.argv[1:]
revision = mode == "--used"
lines = open(source).read().split("\n")
def settings_text(path):
    text = open(path).read()
    return re.sub(r"^source (\S+)$", lambda found: settings_text(found.group(1)), text, flags=re.M)
bound = float(re.findall(r"^set spare_bound (\S+)", settings_text(settings), re.M)[-1])
component = re.compile(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$")


def fail(message):
    sys.stderr.write(f"cannot spoil {source}: {message}\n")
    sys.exit(1)


def write(name, changed):
    with open(f"{folder}/{name}.def", "w") as handle:
        handle.write("\n".join(changed))


places = {}
for index, line in enumerate(lines):
    found = component.match(line)
    if found:
        places[found.group(1)] = (index, found.group(2), int(found.group(3)), int(found.group(4)))
header = next((index for index, line in enumerate(lines) if line.startswith("COMPONENTS ")), None)
nets_start = next((index for index, line in enumerate(lines) if line.startswith("NETS ")), None)
spares = sorted(name for name in places if re.match(r"spare_g\d+_", name))
if header is None or nets_start is None or not spares:
    fail("no COMPONENTS, NETS or spare cell")
first_group = spares[0][:len("spare_gNN")]
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:50]), re.M).group(1))

# Take the first gate of the first group out, with its pins
gate = next(name for name in spares if name.startswith(first_group) and "_tie" not in name)
changed = lines[:]
changed[places[gate][0]] = None
changed[header] = f"COMPONENTS {int(lines[header].split()[1]) - 1} ;"
pin = re.compile(r" \( " + re.escape(gate) + r" \S+ \)")
for index in range(nets_start, len(changed)):
    if gate in changed[index]:
        changed[index] = pin.sub("", changed[index])
write("missing_kind", [line for line in changed if line is not None])
print(f"missing_kind FAIL kinds: group {first_group[-2:]}")

# Move one tied input of that group onto the first design net that has loads
tie_line = next(index for index in range(nets_start, len(lines))
                if re.match(r"^\s*- " + first_group + r"_lo_\d+ ", lines[index]))
moved = re.search(r" \( (" + first_group + r"_\S+) (\S+) \)", lines[tie_line].split(" L_LO )", 1)[1])
design_net = re.compile(r"^\s*- (?!spare_)\S+ \( \S+ \S+ \) \( \S+ \S+ \)")
design_line = next(index for index in range(nets_start, len(lines))
                   if design_net.match(lines[index]) and "( PIN " not in lines[index])
changed = lines[:]
changed[tie_line] = changed[tie_line].replace(moved.group(0), "", 1)
words = changed[design_line].split(" ( ", 1)
changed[design_line] = f"{words[0]} ( {moved.group(1)} {moved.group(2)} ) ( {words[1]}"
write("input_moved", changed)
if revision:
    print(f"input_moved FAIL used: {moved.group(1)} reads the design and drives nothing")
else:
    print(f"input_moved FAIL inputs: {moved.group(1)} {moved.group(2)} is on net")

# Move a register to the die corner farthest from every group
die = re.search(r"^DIEAREA (.*) ;", "\n".join(lines[:50]), re.M).group(1)
numbers = [int(value) for value in re.findall(r"-?\d+", die)]
xs, ys = numbers[0::2], numbers[1::2]
groups = {}
for name in spares:
    groups.setdefault(name[:len(first_group)], []).append(places[name][2:])
corners = [(x, y) for x in (min(xs), max(xs) - 20 * units) for y in (min(ys), max(ys) - 4 * units)]
reach = {}
for corner in corners:
    farthest = [max(abs(corner[0] - x) + abs(corner[1] - y) for x, y in cells) for cells in groups.values()]
    reach[corner] = min(farthest) / units
corner = max(reach, key=reach.get)
if reach[corner] < bound + 50:
    fail(f"no die corner lies {bound + 50:.0f} um from every group")
register = next(name for name in sorted(places)
                if places[name][1].startswith("sg13g2_sdfrbp") and not name.startswith("spare_"))
changed = lines[:]
index = places[register][0]
changed[index] = re.sub(r"\( -?\d+ -?\d+ \)", f"( {corner[0]} {corner[1]} )", changed[index], count=1)
if not revision:
    write("register_far", changed)
    print(f"register_far FAIL distance: register {register.replace(chr(92), '')} is")
sys.stderr.write(f"register {register} moved to ({corner[0] / units:.2f}, {corner[1] / units:.2f}) um, "
                 f"{reach[corner]:.0f} um from the nearest group\n")

# Move the tie-low cell of revision bit 0 ten rows up
tie = next((name for name in places if name.replace("\\", "") == "u_regs.u_revision.g_bit[0].u_tie_lo"), None)
if tie is None:
    fail("no tie-low cell of revision bit 0")
changed = lines[:]
index, _, x, y = places[tie]
changed[index] = re.sub(r"\( -?\d+ -?\d+ \)", f"( {x} {y + round(10 * 3.78 * units)} )", changed[index], count=1)
write("revision_apart", changed)
print("revision_apart FAIL revision: bit 0 ")

# Leave one input of a used spare open
if revision:
    used_pin = None
    for index in range(nets_start, len(lines)):
        if re.match(r"^\s*- (?!spare_)", lines[index]):
            found = re.search(r" \( (spare_g\d+_(?!tie)\S+) (A|B|A1|A2|B1|B2|S|A0) \)", lines[index])
            if found:
                used_pin = (index, found)
                break
    if used_pin is None:
        fail("no used spare input on a design net")
    changed = lines[:]
    index, found = used_pin
    changed[index] = changed[index].replace(found.group(0), "", 1)
    write("used_open", changed)
    print(f"used_open FAIL used: {found.group(1)} is used and its input {found.group(2)} is open")
PY
status=$?
expected_count=4
if [ $status -ne 0 ] || [ "$(wc -l < "$work/expected.txt")" -ne "$expected_count" ]; then
  echo "FAIL spare check: the spoiled copies could not be written"
  exit 1
fi

# The check must fail on each copy, for the reason spoiled
while read -r copy expected; do
  echo "checking $copy"
  "${check[@]}" --def "$copies/$copy.def" > "$work/$copy.log" 2>&1
  status=$?
  grep -F -m 1 "$expected" "$work/$copy.log"
  tail -n 1 "$work/$copy.log"
  if [ $status -eq 0 ] || ! tail -n 1 "$work/$copy.log" | grep -q '^spares: FAIL' \
      || ! grep -q -F "$expected" "$work/$copy.log"; then
    echo "the check did not fail on $copy with '$expected' (exit $status)"
    failed=$((failed + 1))
  fi
done < "$work/expected.txt"

# The check must fail with any other revision byte
wrong=$(printf '0x%02x' $(( revision ^ 1 )))
echo "checking the unmodified layout against revision $wrong"
"${check[@]/$revision/$wrong}" --def "$layout" > "$work/revision_wrong.log" 2>&1
status=$?
grep -m 1 '^FAIL revision' "$work/revision_wrong.log"
tail -n 1 "$work/revision_wrong.log"
if [ $status -eq 0 ] || ! grep -q '^FAIL revision: bit 0 is on its' "$work/revision_wrong.log"; then
  echo "the check did not fail on revision $wrong (exit $status)"
  failed=$((failed + 1))
fi

runs=$(( $(wc -l < "$work/expected.txt") + 2 ))
if [ $failed -eq 0 ]; then
  echo "PASS spare check: it passed the layout and failed each of $(( runs - 1 )) spoiled inputs as it must"
  exit 0
fi
echo "FAIL spare check: $failed of $runs runs went the wrong way"
exit 1
