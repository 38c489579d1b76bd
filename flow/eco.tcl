# Routed timing repair

source flow/settings.tcl
source flow/common.tcl
set ::clock_tree_built 1
open_stage detailed_route

# Repair what the extracted wires leave, at both corners, and route the changes
set_routing_layers -signal $signal_layers -clock $clock_layers
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $rcx_rules] \
  -route_args [list -bottom_routing_layer $detail_route_bottom -top_routing_layer $detail_route_top]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_stage eco
