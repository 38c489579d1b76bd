"""Picture of the ECO cells"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_settings  # noqa: E402
from layout_picture import draw, kit_masters  # noqa: E402

# Markers are far larger than the cells, so that they show at the die's scale
MARK_UM = 12.0


def fail(message):
    print(f"eco picture: FAIL {message}")
    sys.exit(1)


def main(start_def, eco_def, added_file, settings_file, out, width):
    for path in (start_def, eco_def, added_file, settings_file):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    masters = kit_masters()
    fillers = set(read_settings(settings_file).get("filler_cells", []))
    if not fillers:
        fail(f"no filler_cells in {settings_file}")
    start = read_def(start_def)
    eco = read_def(eco_def)
    with open(added_file) as handle:
        added = [line.strip() for line in handle if line.strip()]

    missing = [name for name in added if name not in eco["components"]]
    if not added or missing:
        fail(f"{len(added)} added cells listed, {len(missing)} of them not in {eco_def}, such as {missing[:3]}")
    # Removed cells are placed in the start layout and gone from the ECO
    removed = [name for name, component in start["components"].items()
               if name not in eco["components"] and component["master"] not in fillers]

    try:
        cells, height = draw(eco_def, eco, masters, fillers,
                             [(start, removed, "blue", MARK_UM), (eco, added, "red", MARK_UM)],
                             out, width, "hoist_sync_eco")
    except ValueError as error:
        fail(str(error))
    print(f"eco picture: {cells} standard cells, {len(added)} added (red), {len(removed)} removed (blue), "
          f"wrote {out} ({width} x {height})")


main(globals().get("start", ""), globals().get("eco", ""), globals().get("added", ""),
     globals().get("settings", ""), globals().get("out", "eco.png"), int(globals().get("width", "1600")))
