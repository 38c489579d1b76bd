# Routed timing repair

source flow/settings.tcl
source flow/common.tcl
source tools/routed_repair.tcl
set ::clock_tree_built 1
open_stage detailed_route

# Repair what the extracted wires leave, at both corners, and route the changes
set_routing_layers -signal $signal_layers -clock $clock_layers
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_routed $setup_margin $hold_margin $rcx_rules $detail_route_bottom $detail_route_top
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_stage eco
