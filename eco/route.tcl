# Detailed routing of the patch

source flow/settings.tcl
source flow/common.tcl
source eco/settings.tcl
set ::clock_tree_built 1
open_stage patch

# Route the changed nets; the router keeps the wires of the others
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -bottom_routing_layer $detail_route_bottom -top_routing_layer $detail_route_top \
  -output_drc $reports_dir/route_drc.rpt -verbose 1

# Time the extracted layout at both corners
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_timing route

save_stage eco
