# Timing of release 1.4 at the sign-off's RC corners

source flow/settings.tcl
source flow/common.tcl
source $::env(RELEASE_SETTINGS)
set ::clock_tree_built 1
read_corners
read_db $results_dir/final.odb
read_constraints

# Hold the test inputs by case analysis, as the sign-off's functional mode does
read_sdc constraints/hoist_sync_func_case.sdc
set report [open $reports_dir/signoff_rc.rpt w]

proc note {text} {
  puts $text
  puts $::report $text
}

# Extract again with the sign-off's cut resistance where the release gives it
set spef $results_dir/final.spef
if {[info exists signoff_cut_resistance]} {
  apply_cut_resistance
  extract_parasitics -ext_model_file $rcx_rules
  set spef $results_dir/final_cuts.spef
  write_spef $spef
}

# Scale the final extraction for each corner
# The sign-off scales the capacitance of the flow's own rules by 1.12 at the
# slow corner (maximum RC) and by 0.88 at the fast one (minimum RC).
set fh [open $spef]
set text [read $fh]
close $fh
foreach {corner scale} $signoff_capacitance_scale {
  set scaled $results_dir/final_$corner.spef
  set out [open $scaled w]
  puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $out
  read_spef -corner $corner $scaled
}

# Report the worst paths and the data slew
foreach path {max min} {
  note [format "flow timing at the sign-off's RC corners, %s: worst slack %.3f ns" $path [sta::worst_slack -$path]]
}
set paths $reports_dir/signoff_rc.timing.rpt
file delete -force $paths
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -format full_clock_expanded >> $paths
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
set slew_misses [sta::max_slew_violation_count]
note "pins over the slew limits at the sign-off's RC corners: $slew_misses"
close $report
