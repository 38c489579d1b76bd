# Final reports and views

source flow/settings.tcl
source flow/common.tcl
set ::clock_tree_built 1
open_stage fill

# Time the extracted layout
extract_parasitics -ext_model_file $rcx_rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef
report_timing final
report_design_area

# Give every net one activity. Propagated activity multiplies in the
# rotator's XOR trees and gives some flops tens of times their real power.
set_power_activity -global -activity $power_activity -duty 0.5

# Check the supply drop, fed only where the chip's TopMetal2 straps cross
# the TopMetal1 straps. The chip's strap offset is not known yet, so the
# first one is taken at half a pitch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  set sources $results_dir/sources_$net.csv
  set fh [open $sources w]
  set count 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box getDY] < [$box getDX]} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      for {set y [expr {$chip_tm2_pitch / 2}]} {$y < $die_top} {set y [expr {$y + $chip_tm2_pitch}]} {
        if {$y * $dbu > [$box yMin] && $y * $dbu < [$box yMax]} {
          puts $fh [format "%.3f, %.3f, %.2f, %.3f" $x $y $grid_tm1_width $volts]
          incr count
        }
      }
    }
  }
  close $fh
  puts "$net fed at $count points"
  analyze_power_grid -net $net -corner slow -vsrc $sources \
    -error_file $reports_dir/ir_$net.errors -voltage_file $reports_dir/ir_$net.csv

  # Read the worst pin back and stop beyond the limit
  set worst 0.0
  set fh [open $reports_dir/ir_$net.csv]
  gets $fh
  while {[gets $fh line] >= 0} {
    set drop [expr {abs([lindex [split $line ,] end] - $volts)}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $fh
  set percent [expr {100.0 * $worst / $supply_volts}]
  puts [format "%s worst static drop %.2f mV, %.2f%% (design %.1f%%, limit %.1f%%)" \
    $net [expr {1000 * $worst}] $percent $ir_design_percent $ir_limit_percent]
  if {$percent > $ir_limit_percent} {
    error "$net drops more than $ir_limit_percent%"
  }
}

# Write the final views
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v

# List the views that the GDS merge reads
set fh [open $results_dir/final.views w]
foreach lef [concat [list $tech_lef] $lef_files] {
  puts $fh "lef $lef"
}
foreach gds $gds_files {
  puts $fh "gds $gds"
}
puts $fh "map $layer_map"
close $fh
puts "stage final saved"
