"""Outline and pins of the L-shaped block."""

import re


def read_settings(path):
    """Literal values of the layout settings, braced lists split into words."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set (\w+) (.+)$", line.strip())
            if not match:
                continue
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                settings[match.group(1)] = value[1:-1].split()
            elif "[" not in value and "$" not in value:
                settings[match.group(1)] = value
    return settings


def read_outline(def_path):
    """Die size and notch corner in um, from the DEF's die area and the notch's routing blockages."""
    units = None
    die = None
    blockages = []
    statement = ""
    in_blockages = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif words[0] == "BLOCKAGES":
                in_blockages = True
            elif in_blockages and words[:2] == ["END", "BLOCKAGES"]:
                break
            elif in_blockages:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    match = re.search(r"LAYER (\S+).*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
                    if match:
                        blockages.append((match.group(1), *(int(value) for value in match.groups()[1:])))
                    statement = ""
    if units is None or die is None:
        raise ValueError(f"{def_path}: no UNITS or DIEAREA")
    if die[0] != 0 or die[1] != 0:
        raise ValueError(f"{def_path}: the die does not start at the origin")

    # Take the notch corner from the routing blockages that reach the die's upper-right corner
    corner = [die[2], die[3]]
    for layer, x_low, y_low, x_high, y_high in blockages:
        if (x_high, y_high) == (die[2], die[3]) and layer.startswith(("Metal", "TopMetal")):
            corner = [min(corner[0], x_low), min(corner[1], y_low)]
    if corner == [die[2], die[3]]:
        raise ValueError(f"{def_path}: no routing blockage marks the notch")
    return {
        "width": die[2] / units,
        "height": die[3] / units,
        "notch_x": corner[0] / units,
        "notch_y": corner[1] / units,
    }


def check_notch(outline, settings):
    """Problems of the notch against the planned fractions, within one site and one row."""
    problems = []
    for fraction, size, corner, step in (
        ("notch_width_fraction", "width", "notch_x", "site_width"),
        ("notch_height_fraction", "height", "notch_y", "row_height"),
    ):
        planned = (1.0 - float(settings[fraction])) * outline[size]
        if abs(outline[corner] - planned) > float(settings[step]):
            problems.append(f"{corner} {outline[corner]:.2f} um is not near the planned {planned:.2f} um")
    return problems


def l_points(outline):
    """Corners of the L in um, counterclockwise from the origin."""
    width, height = outline["width"], outline["height"]
    notch_x, notch_y = outline["notch_x"], outline["notch_y"]
    return [(0.0, 0.0), (width, 0.0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0.0, height)]


def read_pins(def_path):
    """Use of each pin of the DEF (SIGNAL, POWER or GROUND)."""
    pins = {}
    name = None
    in_pins = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "PINS":
                in_pins = True
            elif in_pins and words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                if words[0] == "-":
                    name = words[1]
                    pins[name] = "SIGNAL"
                if "USE" in words:
                    pins[name] = words[words.index("USE") + 1]
    return pins
