"""Pictures of a metal-only revision: used spares and new wires"""

import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_settings  # noqa: E402
from layout_picture import draw, kit_masters  # noqa: E402

# Markers and wires are drawn wider than they are, so that they show at the die's scale
SPARE_MARK_UM = 12.0
REVISION_MARK_UM = 14.0
DIE_WIRE_UM = 3.0
WINDOW_MARGIN_UM = 25.0
WINDOW_MARK_UM = 4.0


def fail(message):
    print(f"revision picture: FAIL {message}")
    sys.exit(1)


def routing(path, names):
    """Routing statements of the named nets, one string each."""
    text = open(path).read()
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    found = {}
    for match in re.finditer(r"^    - (\S+) (.*?);\n", body, re.M | re.S):
        if match.group(1).replace("\\", "") in names:
            routed = match.group(2)[match.group(2).find("+ ROUTED"):] if "+ ROUTED" in match.group(2) else ""
            statements = re.split(r"\s(?:\+ ROUTED|NEW)\s", " " + routed)
            found[match.group(1).replace("\\", "")] = {" ".join(item.split()) for item in statements if item.strip()}
    return found


def segments(statements, units, half_width):
    """Boxes of the wire segments of DEF routing statements; vias and patches are left out."""
    boxes = []
    for statement in statements:
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement)
        last = None
        for x, y in points:
            if last is not None and "RECT" not in statement:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                x0, x1 = sorted((last[0], x))
                y0, y1 = sorted((last[1], y))
                boxes.append(pya.DBox(x0 / units - half_width, y0 / units - half_width,
                                      x1 / units + half_width, y1 / units + half_width))
                last = (x, y)
            elif x != "*" and y != "*":
                last = (int(x), int(y))
    return boxes


def main(before_def, after_def, changed_file, settings_file, out, window_out, width):
    for path in (before_def, after_def, changed_file, settings_file):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    fillers = set(read_settings(settings_file).get("filler_cells", []))
    if not fillers:
        fail(f"no filler_cells in {settings_file}")
    before, after = read_def(before_def), read_def(after_def)
    units = after["units"]

    # Used spares: on a design net now, and revision ties whose net moved
    changed = [line.split()[0].replace("\\", "") for line in open(changed_file) if line.strip()]
    used = []
    for net, pins in after["nets"].items():
        if not net.startswith("spare_"):
            used.extend(instance for instance, pin in pins if re.match(r"spare_g\d+_(?!tie)", instance))
    used = sorted(set(used))
    revision = sorted(name for name in after["components"] if re.match(r"u_regs\.u_revision\.g_bit\\?\[0\\?\]", name))
    if not used or len(revision) != 2:
        fail(f"{len(used)} used spares and {len(revision)} revision ties of bit 0 in {after_def}")

    # New and removed wire segments of the changed nets
    old, new = routing(before_def, set(changed)), routing(after_def, set(changed))
    added = [statement for net in changed for statement in new.get(net, set()) - old.get(net, set())]
    removed = [statement for net in changed for statement in old.get(net, set()) - new.get(net, set())]
    if not added:
        fail(f"no new wiring on the changed nets of {changed_file}")

    try:
        die_shapes = [("blue", box) for box in segments(added, units, DIE_WIRE_UM / 2)]
        cells, height = draw(after_def, after, kit_masters(), fillers,
                             [(after, used, "red", SPARE_MARK_UM), (after, revision, "green", REVISION_MARK_UM)],
                             out, width, "hoist_sync_revision", die_shapes)
        wires = [("orange", box) for box in segments(removed, units, 0.1)] + \
            [("blue", box) for box in segments(added, units, 0.1)]
        spread = pya.DBox()
        for color, box in wires:
            if box.width() < 200 and box.height() < 200:
                spread += box
        window = spread.enlarged(pya.DVector(WINDOW_MARGIN_UM, WINDOW_MARGIN_UM))
        _, window_height = draw(after_def, after, kit_masters(), fillers,
                                [(after, used, "red", WINDOW_MARK_UM), (after, revision, "green", WINDOW_MARK_UM)],
                                window_out, width,
                                "hoist_sync_revision_window", wires, window)
    except ValueError as error:
        fail(str(error))
    print(f"revision picture: {cells} standard cells, {len(used)} used spares (red), revision bit 0 ties (green), "
          f"{len(added)} new wire statements (blue), {len(removed)} removed (orange); wrote {out} "
          f"({width} x {height}) and {window_out} ({width} x {window_height})")


main(globals().get("before", ""), globals().get("after", ""), globals().get("changed", ""),
     globals().get("settings", ""), globals().get("out", "revision.png"), globals().get("window_out", "window.png"),
     int(globals().get("width", "1600")))
