# Floorplan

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

# Solve the L-shaped core area for the die height, with W = aspect * H.
# The notch takes fw * W by fh * H out of the core rectangle, since rows stop
# one margin short of both its edges as they do at the die edge.
set core_area_goal [expr {($cell_area + $macro_area) / $target_utilization}]
set k2 [expr {$aspect_ratio * (1.0 - $notch_width_fraction * $notch_height_fraction)}]
set k1 [expr {-($aspect_ratio * 2 * $core_margin_y + 2 * $core_margin_x)}]
set k0 [expr {4 * $core_margin_x * $core_margin_y - $core_area_goal}]
set raw_height [expr {(-$k1 + sqrt($k1 * $k1 - 4 * $k2 * $k0)) / (2 * $k2)}]
set die_height [snap_up $raw_height $row_height]
set die_width [snap_up [expr {$aspect_ratio * $raw_height}] $site_width]
puts [format "solved outline: %.2f x %.2f um, frozen outline: %.2f x %.2f um" \
  $die_width $die_height $frozen_die_width $frozen_die_height]

# Hold the outline frozen. A netlist that solves to another outline has
# changed since RTL freeze, and the outline must not follow it silently.
if {abs($die_width - $frozen_die_width) > 0.5 * $site_width
    || abs($die_height - $frozen_die_height) > 0.5 * $row_height} {
  error "the netlist solves to a die of [format %.2f $die_width] x [format %.2f $die_height] um, not the frozen outline"
}
set die_width $frozen_die_width
set die_height $frozen_die_height
lassign [notch_corner $die_width $die_height] notch_x notch_y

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
  "standard cells (um2)" [format %.0f $cell_area] "macros (um2)" [format %.0f $macro_area] \
  "starting utilization" [format %.4f [expr {($cell_area + $macro_area) / $core_area}]]] {
  puts $report [format "%-28s %s" $label $value]
  puts [format "%-28s %s" $label $value]
}
close $report

save_stage floorplan 1
