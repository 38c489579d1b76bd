#!/usr/bin/env python3
"""Check of the block's abstract LEF."""

import argparse
import fnmatch
import re
import sys

import klayout.db as db

from views_layout import check_notch, l_points, read_outline, read_pins, read_settings

OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYERS = ["TopVia2", "TopMetal2"]


def read_lef(path):
    """Size, pins and obstructions of each macro, with each layer's shapes as (kind, region in nm)."""
    with open(path) as handle:
        tokens = re.findall(r";|[^\s;]+", re.sub(r"#.*", "", handle.read()))
    macros = {}
    macro = pin = target = layer = None
    index = 0

    def statement():
        nonlocal index
        end = tokens.index(";", index)
        words = tokens[index:end]
        index = end + 1
        return words

    while index < len(tokens):
        word = tokens[index]
        if word == "UNITS":
            index = tokens.index("UNITS", index + 1) + 1
        elif word == "MACRO":
            macro = {"size": None, "pins": {}, "obs": {}}
            macros[tokens[index + 1]] = macro
            index += 2
        elif word == "PIN" and macro is not None:
            pin = {"use": "SIGNAL", "shapes": {}}
            macro["pins"][tokens[index + 1]] = pin
            index += 2
        elif word in ("PORT", "OBS"):
            target = pin["shapes"] if word == "PORT" else macro["obs"]
            index += 1
        elif word == "END" and target is not None:
            target = None
            index += 1
        elif word == "END":
            if pin is not None:
                pin = None
            elif tokens[index + 1] != "LIBRARY":
                macro = None
            index += 2
        elif word == "SIZE":
            words = statement()
            macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif word == "LAYER" and target is not None:
            layer = statement()[1]
            target.setdefault(layer, [])
        elif word in ("RECT", "POLYGON") and target is not None:
            points = [round(float(value) * 1000) for value in statement()[1:]]
            if word == "RECT":
                region = db.Region(db.Box(*points))
            else:
                region = db.Region(db.Polygon([db.Point(x, y) for x, y in zip(points[0::2], points[1::2])]))
            target[layer].append((word, region))
        elif word == "USE" and pin is not None and target is None:
            pin["use"] = statement()[1]
        else:
            statement()
    return macros, tokens


def merged(shapes):
    """One region of a layer's shapes."""
    region = db.Region()
    for _, part in shapes:
        region += part
    return region


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the die, notch and pins")
parser.add_argument("--settings", required=True, help="layout settings, for the pin plan")
parser.add_argument("--top", default="hoist_sync")
args = parser.parse_args()

failures = []
checks = 0


def check(passed, message):
    global checks
    checks += 1
    if not passed:
        failures.append(message)
        print(f"lef: FAIL {message}")
    return passed


# Read the plan and the abstract
settings = read_settings(args.settings)
outline = read_outline(args.def_file)
for problem in check_notch(outline, settings):
    check(False, problem)
def_pins = read_pins(args.def_file)
macros, tokens = read_lef(args.lef)
width, height = round(outline["width"] * 1000), round(outline["height"] * 1000)
notch_x, notch_y = round(outline["notch_x"] * 1000), round(outline["notch_y"] * 1000)
l_region = db.Region(db.Polygon([db.Point(round(x * 1000), round(y * 1000)) for x, y in l_points(outline)]))
print(f"lef: die {outline['width']:.2f} x {outline['height']:.2f} um, notch from "
      f"({outline['notch_x']:.2f}, {outline['notch_y']:.2f}), {len(def_pins)} pins in the DEF")
if not check(list(macros) == [args.top], f"macros {list(macros)}, not {args.top} alone"):
    sys.exit(1)
macro = macros[args.top]

# Check that SIZE is the bounding box
check(macro["size"] == (width, height), f"SIZE {macro['size']} nm is not the die {width} x {height} nm")
print(f"lef: SIZE {macro['size'][0] / 1000:.2f} BY {macro['size'][1] / 1000:.2f}")

# Check that the obstructions are the L alone
obs = macro["obs"]
layers = sorted(obs)
check(layers == sorted(OBSTRUCTED + ["OVERLAP"]), f"obstruction layers {layers}")
check([kind for kind, _ in obs.get("OVERLAP", [])] == ["POLYGON"], "OVERLAP is not described by one POLYGON")
for name in ["OVERLAP"] + OBSTRUCTED:
    region = merged(obs.get(name, []))
    check((region ^ l_region).is_empty(), f"obstruction on {name} is not the L, {region.bbox()}")
print(f"lef: obstructions on {', '.join(layers)} equal the L")

# Keep the chip's layers free
for name in CHIP_LAYERS:
    check(name not in tokens, f"{name} is named in the abstract")
print(f"lef: no {' or '.join(CHIP_LAYERS)} in the abstract")

# Match the pins with the DEF
pins = macro["pins"]
check(sorted(pins) == sorted(def_pins), f"pins differ from the DEF: {sorted(set(pins) ^ set(def_pins))[:8]}")
for name, pin in pins.items():
    check(pin["use"] == def_pins.get(name), f"{name} is USE {pin['use']}, the DEF has {def_pins.get(name)}")
    shapes = merged([shape for layer_shapes in pin["shapes"].values() for shape in layer_shapes])
    check(not shapes.is_empty() and (shapes - l_region).is_empty(), f"{name} has shapes outside the L")

# Check that the supply pins are the TopMetal1 straps
for name in ("VDD", "VSS"):
    shapes = pins.get(name, {"shapes": {}})["shapes"]
    straps = len(shapes.get("TopMetal1", []))
    check(sorted(shapes) == ["TopMetal1"] and straps > 0, f"{name} is on {sorted(shapes)}, not on TopMetal1 straps")
    print(f"lef: {name} on {', '.join(sorted(shapes))}, {straps} straps")

# Check each signal pin's edge and layer
# A pin on a vertical edge is reached by horizontal wires, so it takes the
# horizontal pin layer of the settings.
gap_low = width / 2 - float(settings["profile_gap"]) * 500
gap_high = width / 2 + float(settings["profile_gap"]) * 500
edges = {
    "notch": (settings["sample_pins"], settings["pin_layer_horizontal"],
              lambda box: box.right == notch_x and box.bottom >= notch_y),
    "south": (settings["south_pins"], settings["pin_layer_vertical"],
              lambda box: box.bottom == 0 and box.left >= gap_low and box.right <= gap_high),
    "east": (settings["east_pins"], settings["pin_layer_horizontal"],
             lambda box: box.right == width and box.top <= notch_y),
    "west": (settings["west_pins"], settings["pin_layer_horizontal"],
             lambda box: box.left == 0 and box.top <= notch_y),
}
counts = {edge: 0 for edge in edges}
for name, pin in sorted(pins.items()):
    if pin["use"] != "SIGNAL":
        continue
    matched = [edge for edge, (patterns, _, _) in edges.items()
               if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    if not check(len(matched) == 1, f"{name} belongs to the edges {matched}, not to one"):
        continue
    _, layer, on_edge = edges[matched[0]]
    check(sorted(pin["shapes"]) == [layer], f"{name} is on {sorted(pin['shapes'])}, planned {layer}")
    boxes = [region.bbox() for layer_shapes in pin["shapes"].values() for _, region in layer_shapes]
    check(any(on_edge(box) for box in boxes), f"{name} is off the {matched[0]} edge, at {boxes[:1]}")
    counts[matched[0]] += 1
print("lef: signal pins " + ", ".join(f"{count} on the {edge} edge" for edge, count in counts.items()))

# Report
if failures:
    print(f"lef: {checks - len(failures)} passed, {len(failures)} failed")
    sys.exit(1)
print(f"lef: {checks} passed, 0 failed")
