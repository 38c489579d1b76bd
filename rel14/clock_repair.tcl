# Clock skew repair of release 1.4

source flow/settings.tcl
source flow/common.tcl
source $::env(RELEASE_SETTINGS)
source tools/clock_tree.tcl
source tools/routed_repair.tcl
set ::clock_tree_built 1

# Open the routed and repaired database of the stages before
read_corners
read_db $::env(CLOCK_ECO_START_DIR)/eco.odb
read_constraints
set report [open $reports_dir/clock_repair.rpt w]

proc note {text} {
  puts $text
  puts $::report $text
}

# Spread of the late clock arrival at the registers of clk
proc clock_spread {} {
  set arrivals {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value]} {
      lappend arrivals $value
    }
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  return [format "%d registers of clk, late arrival %.3f to %.3f ns, skew %.3f ns" \
    [llength $arrivals] $low $high [expr {$high - $low}]]
}

# Measure the routed tree on extracted wires
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -for_timing -ext_model_file $rcx_rules
note "before: [clock_spread]"

# Even out the trees, then repair what the new latencies leave
even_clock_tree $clock_repair_skew $rcx_rules $detail_route_bottom $detail_route_top
extract_parasitics -for_timing -ext_model_file $rcx_rules
note "after: [clock_spread]"
repair_routed $setup_margin $hold_margin $rcx_rules $detail_route_bottom $detail_route_top
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
close $report

save_stage eco
