# Clock tree

source flow/settings.tcl
source flow/common.tcl
open_stage place

# Build the trees of clk and ring_clk within the fanout limit
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -max_skew $cts_max_skew -repair_clock_nets
detailed_placement

# Read the constraints again so that port budgets follow the trees
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
report_cts

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_timing cts
report_design_area

save_stage cts 1
