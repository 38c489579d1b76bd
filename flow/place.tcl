# Placement legalization and repair

source flow/settings.tcl
source flow/common.tcl
open_stage scan_stitch

# Buffer the ports and repair slew, load and fanout, scan enable included
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin $repair_margin -cap_margin $repair_margin

# Legalize, then repair setup before the clock tree
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# Report placed timing at the slow corner and hold at the fast one
estimate_parasitics -placement
report_timing place
report_design_area

write_verilog $results_dir/place.v
save_stage place 1
