# Final reports and views of release 1.3

source flow/settings.tcl
source flow/common.tcl
source rel12/settings.tcl
source rel13/settings.tcl
source tools/metal_patch.tcl
set ::clock_tree_built 1

# Read the spliced layout
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_corners
read_def $results_dir/final.def
read_constraints
set block [ord::get_db_block]
set report [open $reports_dir/final13.rpt w]

proc note {text} {
  puts $text
  puts $::report $text
}

# Check the wiring of the routed nets and the antennas of the whole layout
set routed {}
set fh [open $results_dir/changed_nets.txt]
while {[gets $fh line] >= 0} {
  lappend routed [lindex $line 0]
}
close $fh
set faults [wiring_fault_count]
note "wiring faults (opens, dead ends, rings, metal-only joints): $faults"
set antennas [check_antennas -report_file $reports_dir/antennas.rpt]
note "antenna violations: $antennas"
if {$faults > 0 || $antennas > 0} {
  error "the spliced layout has $faults wiring faults and $antennas antenna violations"
}

# Time the extracted layout as the flow does
extract_parasitics -ext_model_file $rcx_rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef
report_timing final
foreach path {max min} {
  note [format "flow extraction, %s: worst slack %.3f ns" $path [sta::worst_slack -$path]]
}

# Time it again with the sign-off's capacitance spread: the sign-off scales
# the same rules' capacitance by 1.12 at the slow corner (maximum RC) and by
# 0.88 at the fast one (minimum RC), where the flow extracts one nominal RC.
foreach {corner scale} $signoff_capacitance_scale {
  set fh [open $results_dir/final.spef]
  set text [read $fh]
  close $fh
  set scaled $results_dir/final_$corner.spef
  set fh [open $scaled w]
  puts -nonewline $fh [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $fh
  read_spef -corner $corner $scaled
}
foreach path {max min} {
  note [format "flow timing at the sign-off's RC corners, %s: worst slack %.3f ns" $path [sta::worst_slack -$path]]
}

# Report the paths through the patch's output
set paths $reports_dir/patch_paths.rpt
file delete -force $paths
foreach iterm [[$block findNet $patch_cut_net] getITerms] {
  if {[$iterm isInputSignal]} {
    set pin [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    report_checks -path_delay max -corner slow -through $pin -fields {slew cap fanout} \
      -format full_clock_expanded >> $paths
    report_checks -path_delay min -corner fast -through $pin -fields {slew cap fanout} \
      -format full_clock_expanded >> $paths
    note [format "through %s: setup slack %.3f ns, hold slack %.3f ns" [get_full_name $pin] \
      [get_property [lindex [find_timing_paths -through $pin -path_delay max] 0] slack] \
      [get_property [lindex [find_timing_paths -through $pin -path_delay min] 0] slack]]
  }
}
close $report

# Write the final views
write_db $results_dir/final.odb
write_verilog $results_dir/final.v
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
