#!/usr/bin/env python3
"""Hand-off GDS of the L-shaped block."""

import argparse
import os
import sys

import klayout.db as db

from views_layout import check_notch, l_points, read_outline, read_settings


def boundary_layer(map_path):
    """GDS layer and datatype that the kit's layer map gives the die area."""
    with open(map_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and words[0] == "DIEAREA":
                return int(words[2]), int(words[3])
    raise ValueError(f"{map_path}: no DIEAREA layer")


def shapes_in(layout, cell, box):
    """Each layer's shapes and labels of the cell's hierarchy that reach into the box's interior."""
    found = {}
    clip = db.Region(box)
    for index in layout.layer_indexes():
        inside = db.Region(cell.begin_shapes_rec_touching(index, box)) & clip
        labels = [text for text in db.Texts(cell.begin_shapes_rec_touching(index, box)).each()
                  if box.enlarged(-1, -1).contains(text.position())]
        if not inside.is_empty() or labels:
            where = inside.bbox()
            for text in labels:
                where += text.bbox()
            found[str(layout.get_info(index))] = (inside.count(), len(labels), where)
    return found


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True, help="merged layout of the flow")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the die and notch")
parser.add_argument("--settings", required=True, help="layout settings, for the planned notch")
parser.add_argument("--map", required=True, help="the kit's layer map")
parser.add_argument("--top", default="hoist_sync")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Find the outline and the boundary layer
outline = read_outline(args.def_file)
problems = check_notch(outline, read_settings(args.settings))
for problem in problems:
    print(f"gds: FAIL {problem}")
if problems:
    sys.exit(1)
layer, datatype = boundary_layer(args.map)
print(f"gds: die {outline['width']:.2f} x {outline['height']:.2f} um, "
      f"notch from ({outline['notch_x']:.2f}, {outline['notch_y']:.2f}), boundary layer {layer}/{datatype}")

# Read the merged layout
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    print(f"gds: FAIL no cell {args.top} in {args.gds}")
    sys.exit(1)

# Drop the library cells that the merge left beside the block
spare = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
for index in spare:
    layout.prune_cell(index, -1)
print(f"gds: dropped {len(spare)} unused top cells, {layout.cells()} cells left")

# Draw the L on the boundary layer in place of the die box
scale = 1.0 / layout.dbu
boundary = layout.layer(layer, datatype)
top.shapes(boundary).clear()
outline_polygon = db.Polygon([db.Point(round(x * scale), round(y * scale)) for x, y in l_points(outline)])
top.shapes(boundary).insert(outline_polygon)

# Write the view and check it as written
layout.write(args.out)
print(f"gds: wrote {args.out}")
written = db.Layout()
written.read(args.out)
top = written.top_cells()[0]
boundary = written.find_layer(layer, datatype)

# Check the notch on every layer
notch = db.Box(round(outline["notch_x"] * scale), round(outline["notch_y"] * scale),
               round(outline["width"] * scale), round(outline["height"] * scale))
failed = 0
found = shapes_in(written, top, notch)
for name, (shapes, labels, box) in sorted(found.items()):
    print(f"gds: FAIL {shapes} shapes and {labels} labels on {name} in the notch, within {box.to_dtype(written.dbu)}")
    failed += 1
if not found:
    print(f"gds: notch holds no shape or label on any of {len(written.layer_indexes())} layers")

# Check the outline and the top cell
boundaries = list(top.shapes(boundary).each()) if boundary is not None else []
die = db.Box(0, 0, round(outline["width"] * scale), round(outline["height"] * scale))
if len(boundaries) != 1 or boundaries[0].polygon != outline_polygon:
    print(f"gds: FAIL {layer}/{datatype} of {top.name} holds {len(boundaries)} shapes, not the L alone")
    failed += 1
if top.name != args.top or len(written.top_cells()) != 1:
    print(f"gds: FAIL top cells {[cell.name for cell in written.top_cells()]}, not {args.top} alone")
    failed += 1
if top.bbox() != die:
    print(f"gds: FAIL {top.name} spans {top.dbbox()}, the die is {die.to_dtype(written.dbu)}")
    failed += 1
if failed:
    os.remove(args.out)
    print(f"gds: {failed} checks failed, {args.out} removed")
    sys.exit(1)
print(f"gds: {layer}/{datatype} holds the L {outline_polygon.to_dtype(written.dbu)}")
print(f"gds: one top cell {top.name}, bbox {top.dbbox()}")
