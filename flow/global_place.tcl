# Global placement

source flow/settings.tcl
source flow/common.tcl
open_stage power_grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Put each SRAM's read registers at its output pins, in the two rows beside
# the pin edge, alternating so that neighbours do not overlap. The placer
# would pull them towards the lag trees and leave the SRAM's 5.3 ns read to
# cross the channel; the broadcast after them is repeated instead.
set pinned {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_box [$macro getBBox]
  set index 0
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1 || [[$loads getMTerm] getName] ne "D"} {
      error "[$macro getName]/[[$iterm getMTerm] getName] does not drive one register"
    }
    set register [$loads getInst]
    set pin_box [$iterm getBBox]
    set width [[$register getMaster] getWidth]
    set x [expr {int(([$pin_box xCenter] - $width / 2) / ($site_width * $dbu)) * round($site_width * $dbu)}]
    set row [expr {$index % 2}]
    set step [expr {round($row_height * $dbu)}]
    set halo [expr {round($macro_halo_y * $dbu)}]
    if {[$pin_box yCenter] < [$macro_box yCenter]} {
      set y [expr {int(([$macro_box yMin] - $halo) / $step) * $step - ($row + 1) * $step}]
    } else {
      set y [expr {int(([$macro_box yMax] + $halo + $step - 1) / $step) * $step + $row * $step}]
    }
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    lappend pinned $register
    incr index
  }
}
puts "read registers put at the SRAM pins: [llength $pinned]"

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -density $place_density -routability_driven -skip_io

# Free the read registers for legalization and repair
foreach register $pinned {
  $register setPlacementStatus PLACED
}

save_stage global_place
