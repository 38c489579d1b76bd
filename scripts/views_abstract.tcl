# Abstract of the L-shaped block

source scripts/views_kit.tcl
set lef_file $::env(VIEWS_DIR)/hoist_sync.lef

# Read the routed block
foreach lef $kit_lef {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)
write_abstract_lef -bloat_occupied_layers $lef_file

# Find the notch corner
# The floorplan blocks the notch on every routing layer up to the die's
# upper-right corner. The lowest left edge and bottom edge of those
# obstructions give the notch's inner corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch_x [$die xMax]
set notch_y [$die yMax]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch_x [expr {min($notch_x, [$box xMin])}]
    set notch_y [expr {min($notch_y, [$box yMin])}]
  }
}
if {$notch_x == [$die xMax] || $notch_y == [$die yMax]} {
  error "views: no routing obstruction marks the notch"
}
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set corner_x [expr {$notch_x / double($dbu)}]
set corner_y [expr {$notch_y / double($dbu)}]

# Rewrite the obstructions as the L
# The bloated abstract blocks the whole bounding box on every layer, which
# would shut the neighbour out of the notch and take TopMetal2 from the chip.
# The OVERLAP polygon tells the chip's placer where the block may not be
# overlapped, so the neighbour can sit in the notch.
set lower [format "%.3f %.3f %.3f %.3f" 0 0 $width $corner_y]
set upper [format "%.3f %.3f %.3f %.3f" 0 $corner_y $corner_x $height]
set outline [format "%.3f %.3f  %.3f %.3f  %.3f %.3f  %.3f %.3f  %.3f %.3f  %.3f %.3f" \
  0 0 $width 0 $width $corner_y $corner_x $corner_y $corner_x $height 0 $height]
set obstructions "  OBS\n    LAYER OVERLAP ;\n      POLYGON  $outline ;\n"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  append obstructions "    LAYER $layer ;\n      RECT  $lower ;\n      RECT  $upper ;\n"
}
append obstructions "  END\n"

set handle [open $lef_file]
set text [read $handle]
close $handle
set sections [regexp -all {\n  OBS\n} $text]
if {$sections != 1} {
  error "views: the abstract has $sections obstruction sections, expected one"
}
regsub {\n  OBS\n.*?\n  END\n(END hoist_sync)} $text "\n$obstructions\\1" text
set handle [open $lef_file w]
puts -nonewline $handle $text
close $handle
puts [format "views: wrote hoist_sync.lef, %.2f by %.2f um, notch from (%.2f, %.2f)" $width $height $corner_x $corner_y]
