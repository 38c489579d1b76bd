# Detailed routing

source flow/settings.tcl
source flow/common.tcl
set ::clock_tree_built 1
open_stage global_route

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -bottom_routing_layer $detail_route_bottom -top_routing_layer $detail_route_top \
  -output_drc $reports_dir/route_drc.rpt -verbose 1

save_stage detailed_route
