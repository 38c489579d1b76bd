# GDS merge

import os
import re
import sys

import pya

results = os.environ.get("RESULTS_DIR") or globals().get("results", "build/pnr")
views = {"lef": [], "gds": [], "map": []}
with open(os.path.join(results, "final.views")) as listing:
    for line in listing:
        kind, path = line.split(None, 1)
        views[kind].append(path.strip())

# Read the routed DEF with the LEF views of the cells
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = views["map"][0]
lefdef.lef_files = views["lef"]
lefdef.read_lef_with_def = False
layout = pya.Layout()
layout.read(os.path.join(results, "final.def"), options)
top = layout.top_cell()
print(f"read {top.name} with {layout.cells()} cells")

# Replace each LEF view by the cell's own layout
streamed = set()
overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in views["gds"]:
    source = pya.Layout()
    source.read(path)
    streamed.update(cell.name for cell in source.each_cell())
    layout.read(path, overwrite)
    print(f"merged {path}")

# Stop on any cell that still has only its LEF view
macros = set()
for path in views["lef"]:
    with open(path) as handle:
        macros.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))
used = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in used if name in macros and name not in streamed)
if missing:
    print(f"cells without a layout: {missing[:10]}")
    sys.exit(1)
print(f"{len(used & macros)} cell masters, each with its own layout")

# Write the stream
target = os.path.join(results, "final.gds")
layout.write(target)
box = top.dbbox()
print(f"wrote {target}: {box.width():.2f} x {box.height():.2f} um")
