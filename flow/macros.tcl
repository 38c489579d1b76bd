# Macro placement

source flow/settings.tcl
source flow/common.tcl
open_stage floorplan
read_outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc place_fixed {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  puts [format "placed %-48s at (%8.2f, %8.2f) %s" $name $x $y $orientation]
}

set samples [instances_of $sample_master]
set codes [instances_of $code_master]
set profiles [instances_of $profile_master]
if {[llength $samples] != 4 || [llength $codes] != 1 || [llength $profiles] != 2} {
  error "expected 4 sample, 1 code and 2 profile SRAMs, found [llength $samples], [llength $codes], [llength $profiles]"
}

# Stack the sample banks in the upper arm, pins facing down into a channel
lassign [macro_size $sample_master] sample_width sample_height
set top_y [expr {$core_margin_y + floor(($die_height - 2 * $core_margin_y - $sample_height) / $row_height) * $row_height}]
set bank_pitch [snap_up [expr {$sample_height + $sample_channel}] $row_height]
set stack_bottom [expr {$top_y - 3 * $bank_pitch - ($bank_pitch - $sample_height)}]
if {$stack_bottom >= $notch_y} {
  set index 0
  foreach name $samples {
    place_fixed $name $core_margin_x [expr {$top_y - $index * $bank_pitch}] R0
    incr index
  }
} else {
  # Pair the banks face to face when the arm is too low for four channels
  set pair_pitch [snap_up [expr {2 * $sample_height + $sample_channel}] $row_height]
  set pair_gap [snap_up $sample_channel $row_height]
  for {set pair 0} {$pair < 2} {incr pair} {
    set upper_y [expr {$top_y - $pair * ($pair_pitch + $pair_gap)}]
    place_fixed [lindex $samples [expr {2 * $pair}]] $core_margin_x $upper_y R0
    place_fixed [lindex $samples [expr {2 * $pair + 1}]] $core_margin_x \
      [expr {$upper_y + $sample_height - $pair_pitch}] MX
  }
}

# Put the profile banks on the south edge, pins up, around the port gap
lassign [macro_size $profile_master] profile_width profile_height
set gap_centre [snap_near [expr {$die_width / 2}] $site_width]
set half_gap [snap_near [expr {$profile_gap / 2}] $site_width]
place_fixed [lindex $profiles 0] [expr {$gap_centre - $half_gap - $profile_width}] $core_margin_y MX
place_fixed [lindex $profiles 1] [expr {$gap_centre + $half_gap}] $core_margin_y MX

# Put the code store in the south-west corner, pins up
place_fixed [lindex $codes 0] $core_margin_x $core_margin_y MX

# Remove rows under the macros and their halos
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

save_stage macros
