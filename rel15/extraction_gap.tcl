# Timing of the final layout at the sign-off's slow RC corner from a given
# parasitics file, to split the gap between the flow's timing and the
# sign-off's into extraction and timer. GAP_SPEF names the file and GAP_TAG
# the report.

source flow/settings.tcl
source flow/common.tcl
source $::env(RELEASE_SETTINGS)
set ::clock_tree_built 1
read_corners
read_db $results_dir/final.odb
read_constraints

# Hold the test inputs by case analysis, as the sign-off's functional mode does
read_sdc constraints/hoist_sync_func_case.sdc
if {![file exists $::env(GAP_SPEF)]} {
  puts "extraction gap: FAIL, no parasitics file $::env(GAP_SPEF)"
  exit 1
}
read_spef -corner slow $::env(GAP_SPEF)

set out $reports_dir/extraction_gap_$::env(GAP_TAG).txt
file delete -force $out
set fh [open $out w]
puts $fh [format "parasitics %s" $::env(GAP_SPEF)]
puts $fh [format "worst setup slack at the slow corner: %.4f ns" [sta::worst_slack -max]]
close $fh
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap} -digits 4 \
  -format full_clock_expanded >> $out
puts "wrote $out"
