# Routed timing repair

# Repair what the extracted wires leave, at both corners, and route the changes
proc repair_routed {setup_margin hold_margin rcx_rules bottom_layer top_layer} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rcx_rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}
