"""Picture of the spare groups and revision ties"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_settings  # noqa: E402
from layout_picture import draw, kit_masters  # noqa: E402

# Markers are far larger than the cells, so that they show at the die's scale
SPARE_MARK_UM = 10.0
REVISION_MARK_UM = 14.0


def fail(message):
    print(f"spare picture: FAIL {message}")
    sys.exit(1)


def main(def_file, settings_file, out, width):
    for path in (def_file, settings_file):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    fillers = set(read_settings(settings_file).get("filler_cells", []))
    if not fillers:
        fail(f"no filler_cells in {settings_file}")
    design = read_def(def_file)

    # Find the spare cells and the revision ties by name
    spares = [name for name in design["components"] if re.match(r"spare_g\d+_", name)]
    groups = {re.match(r"spare_g(\d+)_", name).group(1) for name in spares}
    revision = [name for name in design["components"] if name.startswith("u_regs.u_revision.")]
    if not spares or len(revision) != 16:
        fail(f"{len(spares)} spare cells and {len(revision)} revision ties in {def_file}")

    try:
        cells, height = draw(def_file, design, kit_masters(), fillers,
                             [(design, spares, "red", SPARE_MARK_UM),
                              (design, revision, "green", REVISION_MARK_UM)],
                             out, width, "hoist_sync_spares")
    except ValueError as error:
        fail(str(error))
    print(f"spare picture: {cells} standard cells, {len(groups)} spare groups of {len(spares)} cells (red), "
          f"{len(revision)} revision ties (green), wrote {out} ({width} x {height})")


main(globals().get("layout", ""), globals().get("settings", ""), globals().get("out", "spares.png"),
     int(globals().get("width", "1600")))
