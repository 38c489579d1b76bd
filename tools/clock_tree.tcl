# Routed clock tree repair

# Even out the routed trees to a skew limit, judged at the slow corner on
# extracted wires, then route and extract the changes
proc even_clock_tree {max_skew rcx_rules bottom_layer top_layer} {
  repair_clock_tree -max_skew $max_skew -no_timing -judge_by skew -rounds 6 -more_rounds \
    -extract_args [list -ext_model_file $rcx_rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}
