# Pins of release 1.2

source flow/settings.tcl
source flow/common.tcl
open_stage macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# Copy the pins of release 1.0 and its obstructions on the pin layer
# The pin placer orders the south pins by the placement it sees, so it is not
# run again: release 1.2 keeps release 1.0's pins, pin order and notch keep-out.
set start_def [file dirname $::env(FLOORPLAN_START_DEF)]/pins.def
set pins_def $results_dir/pins_start.def
set source [open $start_def r]
set copy [open $pins_def w]
set section ""
set obstructions 0
while {[gets $source line] >= 0} {
  if {[regexp {^(COMPONENTS|NETS|SPECIALNETS|BLOCKAGES|ROW|TRACKS|GCELLGRID|VIAS) } $line -> name]} {
    set section $name
  }
  if {$section eq "BLOCKAGES" && [regexp "LAYER $pin_layer_horizontal RECT \\( (\[0-9\]+) (\[0-9\]+) \\) \\( (\[0-9\]+) (\[0-9\]+) \\)" $line -> x1 y1 x2 y2]} {
    odb::dbObstruction_create $block [$tech findLayer $pin_layer_horizontal] $x1 $y1 $x2 $y2
    incr obstructions
  }
  if {$section eq ""} {
    puts $copy $line
  }
  if {$section eq "ROW" || $section eq "TRACKS" || $section eq "GCELLGRID" || [regexp {^END } $line]} {
    set section ""
  }
}
close $source
close $copy
read_def -floorplan_initialize $pins_def

# Stop on a port without a placed pin
set placed 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no placed pin"
  }
  incr placed
}
puts "pins copied from release 1.0: $placed, obstructions on $pin_layer_horizontal: $obstructions"

save_stage pins 1
