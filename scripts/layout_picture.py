"""Layout pictures with marked cells"""

import os

import pya

from check_floorplan import read_def, read_lef
from views_layout import l_points, read_outline

# Markers are far larger than the cells, so that they show at the die's scale
COLORS = {
    "die": (0xf0f0f0, 0x606060),
    "sram": (0x708090, 0x404850),
    "cell": (0xb8b8b8, 0xb8b8b8),
    "blue": (0x1f5fff, 0x1f5fff),
    "red": (0xff2020, 0xa00000),
    "green": (0x10b040, 0x006020),
    "orange": (0xff9000, 0xc06000),
}


def kit_masters():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    sram_lef = f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    lef_files = [f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]
    lef_files += sorted(f"{sram_lef}/{name}" for name in os.listdir(sram_lef) if name.startswith("RM_IHPSG13_1P_"))
    return read_lef(lef_files)


def draw(def_file, design, masters, fillers, marks, out, width, top_name, shapes=(), window=None):
    """Draw the design's cells and macros, then a marker of size mark_um at each
    marked cell; marks is a list of (design, names, color, mark_um). shapes adds
    (color, DBox) pairs, and window is a DBox that the picture shows in place of
    the whole die."""
    view = pya.LayoutView()
    index = view.create_layout(False)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    top = layout.create_cell(top_name)
    layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(COLORS)}
    units = design["units"]

    top.shapes(layers["die"]).insert(pya.DPolygon([pya.DPoint(x, y) for x, y in l_points(read_outline(def_file))]))
    cells = 0
    for name, component in design["components"].items():
        if component["master"] in fillers:
            continue
        master = masters.get(component["master"])
        if master is None or component["location"] is None:
            raise ValueError(f"no LEF size or location for {name} ({component['master']})")
        x, y = component["location"]
        x, y = x / units, y / units
        w, h = master["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            w, h = h, w
        kind = "sram" if component["master"].startswith("RM_IHPSG13_1P_") else "cell"
        top.shapes(layers[kind]).insert(pya.DBox(x, y, x + w, y + h))
        cells += kind == "cell"

    for marked, names, color, size in marks:
        for name in names:
            component = marked["components"][name]
            w, h = masters[component["master"]]["size"]
            x = component["location"][0] / units + w / 2
            y = component["location"][1] / units + h / 2
            top.shapes(layers[color]).insert(pya.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))

    for color, box in shapes:
        top.shapes(layers[color]).insert(box)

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
    if window is not None:
        view.zoom_box(window)
        box = window
    height = int(round(width * box.height() / box.width()))
    view.save_image(out, width, height)
    return cells, height


__all__ = ["draw", "kit_masters", "read_def"]
