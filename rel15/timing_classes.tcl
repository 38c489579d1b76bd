# Setup paths by endpoint, for the class table

source flow/settings.tcl
source flow/common.tcl
source $::env(RELEASE_SETTINGS)
set stage $::env(CLASS_STAGE)
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_corners
read_db $results_dir/$stage.odb
read_constraints

# Hold the test inputs by case analysis, as the sign-off's functional mode does
read_sdc constraints/hoist_sync_func_case.sdc

# Take the placement estimate, or the final extraction scaled to the sign-off's RC corners
if {$stage eq "place"} {
  estimate_parasitics -placement
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/final_$corner.spef
  }
}

# Write the worst path to every endpoint of the core clock
set listing $reports_dir/classes_$stage.txt
report_checks -path_delay max -corner slow -path_group clk -group_path_count 1000000 \
  -endpoint_path_count 1 -format summary > $listing
puts "timing classes: [sta::worst_slack -max] ns worst setup slack, endpoints in $listing"
