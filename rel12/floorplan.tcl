# Floorplan of release 1.2

source flow/settings.tcl
source flow/common.tcl

open_stage scan_swap

# Measure the netlist that placement starts from
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "scan-swapped netlist: standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Copy release 1.0's floorplan without its netlist
# Release 1.2 keeps the released outline, rows, tracks and blockages, although its
# own netlist would solve to a die a few sites wider.
set start_def $::env(FLOORPLAN_START_DEF)
set outline_def $results_dir/floorplan_start.def
set source [open $start_def r]
set copy [open $outline_def w]
set skip 0
while {[gets $source line] >= 0} {
  if {[regexp {^(COMPONENTS|PINS|NETS|SPECIALNETS) } $line]} {
    set skip 1
  }
  if {!$skip} {
    puts $copy $line
  }
  if {[regexp {^END (COMPONENTS|PINS|NETS|SPECIALNETS)} $line]} {
    set skip 0
  }
}
close $source
close $copy
read_def -floorplan_initialize $outline_def

# Stop unless the outline is the frozen one
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
if {abs($die_width - $frozen_die_width) > 0.001 || abs($die_height - $frozen_die_height) > 0.001} {
  error "release 1.0's floorplan has a die of $die_width x $die_height um, not the frozen outline"
}
if {[llength [$block getRows]] == 0 || [llength [$block getBlockages]] != 1 || [llength [$block getObstructions]] != 6} {
  error "release 1.0's floorplan did not bring its rows, the notch blockage and the notch obstructions"
}
lassign [notch_corner $die_width $die_height] notch_x notch_y

# Report the outline
set core_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_area [expr {$core_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set report [open $reports_dir/floorplan.rpt w]
foreach {label value} [list \
  "die width (um)" [format %.2f $die_width] "die height (um)" [format %.2f $die_height] \
  "notch corner x (um)" [format %.2f $notch_x] "notch corner y (um)" [format %.2f $notch_y] \
  "core area of the L (um2)" [format %.0f $core_area] \
  "standard cells (um2)" [format %.0f $cell_area] "macros (um2)" [format %.0f $macro_area] \
  "starting utilization" [format %.4f [expr {($cell_area + $macro_area) / $core_area}]]] {
  puts $report [format "%-28s %s" $label $value]
  puts [format "%-28s %s" $label $value]
}
close $report

save_stage floorplan 1
