# Antenna repair

source flow/settings.tcl
source flow/common.tcl
set ::clock_tree_built 1
open_stage eco

# Add diodes where the check finds long wires, and route them in
set round 0
check_antennas -report_file $reports_dir/antennas_before.rpt
while {[ant::antenna_violation_count] > 0 && $round < $antenna_iterations} {
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  detailed_placement
  global_connect
  detailed_route -bottom_routing_layer $detail_route_bottom -top_routing_layer $detail_route_top \
    -output_drc $reports_dir/route_drc.rpt -verbose 1
  check_antennas
  incr round
}
check_antennas -report_file $reports_dir/antennas.rpt
puts "antenna violations left: [ant::antenna_violation_count]"

save_stage antennas
