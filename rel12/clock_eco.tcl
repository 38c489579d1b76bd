# Clock skew repair of release 1.2

source flow/settings.tcl
source flow/common.tcl
# A later full-layer release names its own settings
if {[info exists ::env(RELEASE_SETTINGS)]} {
  source $::env(RELEASE_SETTINGS)
} else {
  source rel12/settings.tcl
}
source tools/routed_repair.tcl
set ::clock_tree_built 1

# Open the routed and repaired database of the stages before
read_corners
read_db $::env(CLOCK_ECO_START_DIR)/eco.odb
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $reports_dir/clock_eco.rpt w]

proc note {text} {
  puts $text
  puts $::report $text
}

# Late clock arrival at a pin, which the slow corner sets
proc latency_of {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Collect the leaf buffers of clk and the latencies of their flops
proc leaf_latencies {} {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]] || [string match *ring_clk [$inst getName]]} {
      continue
    }
    set values {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
          && [string match sg13g2_sdfrbp* [[$load getMaster] getName]]} {
        lappend values [latency_of [$iterm getName]]
      }
    }
    if {[llength $values] > 0} {
      dict set leaves [$inst getName] $values
    }
  }
  return $leaves
}

proc skew_of {leaves} {
  set all [concat {*}[dict values $leaves]]
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  return [list $low $mean $high [expr {$high - $low}] [llength $all]]
}

# Time the routed tree on extracted wires
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -for_timing -ext_model_file $rcx_rules
set leaves [leaf_latencies]
lassign [skew_of $leaves] low mean high skew sinks
note [format "before: %d flops of clk, late arrival %.3f to %.3f ns, mean %.3f, skew %.3f ns" $sinks $low $high $mean $skew]

# Delay each leaf whose flops come early by more than clock_eco_early, unless
# the delay would take its latest flop past the latest of the tree
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental
set touched {}
set delayed 0
foreach leaf [dict keys $leaves] {
  set values [dict get $leaves $leaf]
  set first [tcl::mathfunc::min {*}$values]
  set last [tcl::mathfunc::max {*}$values]
  if {$first >= $mean - $clock_eco_early || $last + $clock_eco_delay > $high} {
    continue
  }
  set inst [$block findInst $leaf]
  set input [$inst findITerm A]
  lappend touched [[$input getNet] getName]
  lassign [$inst getLocation] x y
  set buffer [insert_buffer -buffer_cell $clock_eco_buffer -load_pins [list $leaf/A] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkdelay_$delayed -net_name clkdelay_net_$delayed]
  set net [[$inst findITerm A] getNet]
  $net setSigType CLOCK
  lappend touched [$net getName]
  note [format "  delayed %s (%d flops, %.3f to %.3f ns)" $leaf [llength $values] $first $last]
  incr delayed
}
note "leaves delayed: $delayed"

# Legalize the new buffers alone and route the changed nets again
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
global_connect
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $detail_route_bottom -top_routing_layer $detail_route_top \
  -output_drc $reports_dir/clock_eco_drc.rpt -verbose 1

# Measure the tree again, then repair what the new latencies leave
extract_parasitics -for_timing -ext_model_file $rcx_rules
lassign [skew_of [leaf_latencies]] low mean high skew sinks
note [format "after: %d flops of clk, late arrival %.3f to %.3f ns, mean %.3f, skew %.3f ns" $sinks $low $high $mean $skew]
repair_routed $setup_margin $hold_margin $rcx_rules $detail_route_bottom $detail_route_top
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
close $report

save_stage eco
