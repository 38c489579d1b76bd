# Functional patch of a synthesized netlist

source flow/settings.tcl
source flow/common.tcl
set base_netlist $::env(ECO_BASE_NETLIST)
set new_netlist $::env(ECO_NEW_NETLIST)
set out_dir $::env(ECO_PATCH_DIR)
file mkdir $out_dir

# Link the released netlist
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_corners
read_verilog $base_netlist
link_design $design
write_verilog $out_dir/base.v

# Let the registers and outputs take the new netlist's functions, keeping every cell that still serves
set changed [update_netlist $new_netlist]
puts "nets changed: $changed"
write_verilog $out_dir/patched.v
