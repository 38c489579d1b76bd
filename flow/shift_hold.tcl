# Hold repair in scan shift

source flow/settings.tcl
source flow/common.tcl
set ::clock_tree_built 1

# Time with the shift constraints alone. Both clocks are in step during
# shift, so the paths between them get hold checks that the functional
# constraints leave out, across trees of different latency.
set sdc_file $shift_sdc_file
open_stage cts
estimate_parasitics -placement
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

save_stage shift_hold
