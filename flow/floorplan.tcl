# Floorplan

source flow/settings.tcl
source flow/common.tcl

# Read the views and the synthesized netlist
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_corners
read_verilog $netlist
link_design $design
read_constraints

# Measure the netlist against the area that sized the outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set netlist_macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set netlist_macro_area [expr {$netlist_macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "netlist: standard cells %.0f um2, macros %.0f um2" $cell_area $netlist_macro_area]
puts [format "settings: standard cells %.0f um2, macros %.0f um2" $synth_cell_area $macro_area]
if {abs($netlist_macro_area - $macro_area) > 1.0} {
  error "the netlist's SRAMs do not match the macro area of the settings"
}
if {abs($cell_area - $synth_cell_area) > 0.05 * $synth_cell_area} {
  puts "warning: the netlist's cell area is more than 5% off the settings; the outline was sized for [format %.0f $synth_cell_area] um2"
}

# Build the L-shaped core inside a rectangular die
set die [list 0 0 $die_width 0 $die_width $die_height 0 $die_height]
set core [list \
  $core_margin_x $core_margin_y \
  [expr {$die_width - $core_margin_x}] $core_margin_y \
  [expr {$die_width - $core_margin_x}] [expr {$notch_y - $core_margin_y}] \
  [expr {$notch_x - $core_margin_x}] [expr {$notch_y - $core_margin_y}] \
  [expr {$notch_x - $core_margin_x}] [expr {$die_height - $core_margin_y}] \
  $core_margin_x [expr {$die_height - $core_margin_y}]]
initialize_floorplan -site $site -die_area $die -core_area $core

# Lay routing tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Keep the notch free of cells, wires and supply straps. The layer of the
# sample pins is blocked with the pins, which sit on the notch edge.
create_blockage -region [list [expr {$notch_x - $core_margin_x}] [expr {$notch_y - $core_margin_y}] $die_width $die_height]
set tech [ord::get_db_tech]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  if {$layer eq $pin_layer_horizontal} {
    continue
  }
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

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
  "standard cells (um2)" [format %.0f $cell_area] "macros (um2)" [format %.0f $netlist_macro_area] \
  "utilization" [format %.4f [expr {($cell_area + $netlist_macro_area) / $core_area}]]] {
  puts $report [format "%-28s %s" $label $value]
  puts [format "%-28s %s" $label $value]
}
close $report

save_stage floorplan
