# Filler cells

source flow/settings.tcl
source flow/common.tcl
set ::clock_tree_built 1
open_stage antennas

# Fill the rows with plain fillers, no decap cells
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage fill
