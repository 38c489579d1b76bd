"""Picture of the ECO cells"""

import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lef, read_settings  # noqa: E402
from views_layout import l_points, read_outline  # noqa: E402

# Markers are far larger than the cells, so that they show at the die's scale
MARK_UM = 12.0
COLORS = {
    "die": (0xf0f0f0, 0x606060),
    "sram": (0x708090, 0x404850),
    "cell": (0xb8b8b8, 0xb8b8b8),
    "removed": (0x1f5fff, 0x1f5fff),
    "added": (0xff2020, 0xa00000),
}


def fail(message):
    print(f"eco picture: FAIL {message}")
    sys.exit(1)


def main(start_def, eco_def, added_file, settings_file, out, width):
    for path in (start_def, eco_def, added_file, settings_file):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    sram_lef = f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    lef_files = [f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]
    lef_files += sorted(f"{sram_lef}/{name}" for name in os.listdir(sram_lef) if name.startswith("RM_IHPSG13_1P_"))
    masters = read_lef(lef_files)
    fillers = set(read_settings(settings_file).get("filler_cells", []))
    if not fillers:
        fail(f"no filler_cells in {settings_file}")
    start = read_def(start_def)
    eco = read_def(eco_def)
    with open(added_file) as handle:
        added = [line.strip() for line in handle if line.strip()]
    units = eco["units"]

    missing = [name for name in added if name not in eco["components"]]
    if not added or missing:
        fail(f"{len(added)} added cells listed, {len(missing)} of them not in {eco_def}, such as {missing[:3]}")
    # Removed cells are placed in the start layout and gone from the ECO
    removed = [name for name, component in start["components"].items()
               if name not in eco["components"] and component["master"] not in fillers]

    view = pya.LayoutView()
    index = view.create_layout(False)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    top = layout.create_cell("hoist_sync_eco")
    layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(COLORS)}

    top.shapes(layers["die"]).insert(pya.DPolygon([pya.DPoint(x, y) for x, y in l_points(read_outline(eco_def))]))
    cells = 0
    for name, component in eco["components"].items():
        if component["master"] in fillers:
            continue
        master = masters.get(component["master"])
        if master is None or component["location"] is None:
            fail(f"no LEF size or location for {name} ({component['master']})")
        x, y = component["location"]
        x, y = x / units, y / units
        w, h = master["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            w, h = h, w
        kind = "sram" if component["master"].startswith("RM_IHPSG13_1P_") else "cell"
        top.shapes(layers[kind]).insert(pya.DBox(x, y, x + w, y + h))
        cells += kind == "cell"

    def mark(design, names, kind):
        for name in names:
            component = design["components"][name]
            w, h = masters[component["master"]]["size"]
            x = component["location"][0] / units + w / 2
            y = component["location"][1] / units + h / 2
            top.shapes(layers[kind]).insert(pya.DBox(x - MARK_UM / 2, y - MARK_UM / 2, x + MARK_UM / 2, y + MARK_UM / 2))

    mark(start, removed, "removed")
    mark(eco, added, "added")

    view.select_cell(top.cell_index(), index)
    view.add_missing_layers()
    view.max_hier()
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        name = list(COLORS)[properties.source_layer - 1]
        properties.fill_color, properties.frame_color = COLORS[name]
        properties.dither_pattern = 0
        view.set_layer_properties(iterator, properties)
        iterator.next()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                       ("draw-cell-frame", "false"), ("text-visible", "false")):
        view.set_config(key, value)
    view.zoom_fit()
    box = top.dbbox()
    height = int(round(width * box.height() / box.width()))
    view.save_image(out, width, height)
    print(f"eco picture: {cells} standard cells, {len(added)} added (red), {len(removed)} removed (blue), "
          f"wrote {out} ({width} x {height})")


main(globals().get("start", ""), globals().get("eco", ""), globals().get("added", ""),
     globals().get("settings", ""), globals().get("out", "eco.png"), int(globals().get("width", "1600")))
