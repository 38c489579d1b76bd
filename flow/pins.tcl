# Pin placement

source flow/settings.tcl
source flow/common.tcl
open_stage macros
read_outline

set block [ord::get_db_block]

proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# Put each group of pins on its own edge
set gap_left [expr {$die_width / 2 - $profile_gap / 2}]
set gap_right [expr {$die_width / 2 + $profile_gap / 2}]
set_io_pin_constraint -pin_names [ports_matching $south_pins] -region bottom:$gap_left-$gap_right
set_io_pin_constraint -pin_names [ports_matching $east_pins] -region right:0-$notch_y
set_io_pin_constraint -pin_names [ports_matching $west_pins] -region left:0-$notch_y
set_io_pin_constraint -pin_names [ports_matching $sample_pins] -region top:0-$notch_x
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_pitch_tracks -min_distance_in_tracks \
  -exclude top:$notch_x-$die_width -exclude right:$notch_y-$die_height

# Move the sample pins onto the notch's inner edge, centred on the upper arm.
# The pin placer works on die edges only, so it parks them on the top edge
# first and they are placed here one by one.
set names [ports_matching $sample_pins]
set step [expr {$pin_pitch_tracks * $track_pitch_y}]
set span [expr {([llength $names] - 1) * $step}]
set y [snap_near [expr {($notch_y + $die_height - $span) / 2}] $track_pitch_y]
set x [expr {$notch_x - $pin_depth / 2}]
foreach name $names {
  place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $x $y] \
    -pin_size [list $pin_depth 0.2] -placed_status
  set y [expr {$y + $step}]
}

# Block the notch on the sample pins' layer, a little short of the pins.
# A blockage that touches a pin counts as a short to the router.
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer $pin_layer_horizontal]
set pins_bottom [expr {$y - $step - $span - 1.0}]
set pins_top [expr {$y + 1.0}]
foreach {x_low y_low y_high} [list \
  $notch_x $notch_y $pins_bottom \
  [expr {$notch_x + $pin_keepout}] $pins_bottom $pins_top \
  $notch_x $pins_top $die_height] {
  odb::dbObstruction_create $block $layer [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($y_high * $dbu)}]
}

save_stage pins 1
