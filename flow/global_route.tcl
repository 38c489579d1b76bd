# Global routing

source flow/settings.tcl
source flow/common.tcl
set ::clock_tree_built 1
open_stage shift_hold

# Route with room kept on the crowded lower layers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports_dir/congestion.rpt -allow_congestion -verbose

# Repair timing on routed wires, then route the changes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/congestion_repaired.rpt -allow_congestion

estimate_parasitics -global_routing
report_timing global_route

save_stage global_route
