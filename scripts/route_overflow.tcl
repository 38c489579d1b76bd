# Global-route overflow of a routed database

source flow/settings.tcl
source flow/common.tcl
set ::clock_tree_built 1
read_corners
read_db $::env(OVERFLOW_DB)
read_constraints

# Take the signal wires off and route the placement again as the flow's global routing does
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "overflow: wires taken off $cleared nets of $::env(OVERFLOW_DB)"
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose
