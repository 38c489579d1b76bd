# Global placement

source flow/settings.tcl
source flow/common.tcl
open_stage power_grid

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -density $place_density -routability_driven -skip_io

save_stage global_place
