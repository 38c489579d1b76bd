# Routed clock tree repair

# Even out the routed trees to a skew limit, judged at the slow corner on
# extracted wires, then route and extract the changes
proc even_clock_tree {max_skew rcx_rules bottom_layer top_layer} {
  repair_clock_tree -max_skew $max_skew -no_timing -judge_by skew -rounds 6 -more_rounds \
    -extract_args [list -ext_model_file $rcx_rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# Build the trees by skew alone, without looking at the data paths
proc build_clock_tree {buffers root_buffer cluster_size cluster_diameter max_skew} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer \
    -sink_clustering_enable -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter -max_skew $max_skew -no_timing
}

# Estimate wires as the extraction rules foretell them
proc estimate_from_rules {rules} {
  set_extraction_rules_file $rules
}

# Open a trial of a change to the routed tree, then keep it or take it back
# with its wiring
proc begin_tree_trial {} {
  begin_trial
}

proc end_tree_trial {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}
