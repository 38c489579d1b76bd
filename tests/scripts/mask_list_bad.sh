#!/usr/bin/env bash
# Mask list against a moved cell and a changed held layer

set -u
cd "$(dirname "$0")/../.."

work=build/own/bad_mask_list
python=${PYTHON_EXE:-python3}
lyp=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
frozen=signoff/hoist_sync_rel13.frozen.toml
mkdir -p "$work"
[ -f "$cells" ] || { echo "FAIL mask list: no cell layouts $cells"; exit 1; }

# Draw a small start layout of kit cells and wires, then four revisions of it
"$python" - "$cells" "$work" <<'PYTHON' || { echo "FAIL mask list: could not draw the test layouts"; exit 1; }
import sys

import klayout.db as db

cells, work = sys.argv[1:]


def draw(name, move_cell=False, metal2=False, metal4=False):
    layout = db.Layout()
    layout.read(cells)
    top = layout.create_cell("top")
    for number, master in enumerate(["sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_tiehi"]):
        shift = 480 if move_cell and number == 2 else 0
        top.insert(db.CellInstArray(layout.cell(master).cell_index(), db.Trans(number * 4800 + shift, 0)))
    metal2_layer = layout.layer(10, 0)
    metal4_layer = layout.layer(50, 0)
    top.shapes(metal2_layer).insert(db.Box(0, 5000, 20000, 5200))
    top.shapes(metal4_layer).insert(db.Box(0, 8000, 20000, 8200))
    if metal2:
        top.shapes(metal2_layer).insert(db.Box(0, 6000, 9000, 6200))
    if metal4:
        top.shapes(metal4_layer).insert(db.Box(0, 9000, 9000, 9200))
    for cell in [cell for cell in layout.top_cells() if cell.name != "top"]:
        layout.delete_cell_rec(cell.cell_index())
    layout.write(f"{work}/{name}.gds")


draw("start")
draw("same")
draw("metal2", metal2=True)
draw("moved_cell", move_cell=True)
draw("metal4", metal4=True)
PYTHON

# The list must pass on the same layout and on a Metal2 change, and fail on the others
run() {
  "$python" scripts/mask_list.py --before "$work/start.gds" --after "$work/$1.gds" --frozen "$frozen" \
    --lyp "$lyp" --top top --threads 1 > "$work/$1.log" 2>&1
}
for good in same metal2; do
  echo "listing $good"
  run "$good" || { tail -n 3 "$work/$good.log"; echo "FAIL mask list: it failed on $good"; exit 1; }
  tail -n 2 "$work/$good.log" | head -n 1
done
grep -q 'masks to re-cut: Metal2 ' "$work/metal2.log" || { echo "FAIL mask list: Metal2 is not listed"; exit 1; }
for bad in moved_cell metal4; do
  echo "listing $bad"
  if run "$bad"; then
    echo "FAIL mask list: it passed on $bad"
    exit 1
  fi
  tail -n 1 "$work/$bad.log"
done
echo "PASS mask list: it failed on the moved cell and the held layer as it must"
