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
apply_cut_resistance
# Hold the test inputs by case analysis where the release asks for it. The last
# repair otherwise stops at the ring's test path, which the sign-off holds.
if {[info exists repair_case_sdc]} {
  read_sdc $repair_case_sdc
}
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

# Even out the trees
even_clock_tree $clock_repair_skew $rcx_rules $detail_route_bottom $detail_route_top
extract_parasitics -for_timing -ext_model_file $rcx_rules
note "after the tree repair: [clock_spread]"

# Latency of each register of clk at the sign-off's slow RC corner, midway
# between early and late, as the constraints' own helper measures it, with
# the SRAMs left out as the sign-off leaves them out
proc signoff_latencies {} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::results_dir/clock_repair.spef
  set fh [open $::results_dir/clock_repair.spef]
  set text [read $fh]
  close $fh
  foreach {corner scale} $::signoff_capacitance_scale {
    set scaled $::results_dir/clock_repair_$corner.spef
    set out [open $scaled w]
    puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $out
    read_spef -corner $corner $scaled
  }
  set registers [dict create]
  dict for {pin latency} [dict get [::clock_arrival::sinks clk] slow] {
    if {[string match sg13g2_* [get_property [get_property $pin instance] ref_name]]} {
      dict set registers $pin $latency
    }
  }
  return $registers
}

proc spread_of {latencies} {
  set values [dict values $latencies]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $high [expr {$high - $low}]]
}

# Group the registers by the buffer that drives their clock pin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set latencies [signoff_latencies]
lassign [spread_of $latencies] low high skew
note [format "at the sign-off's slow RC corner: %d registers, latency %.3f to %.3f ns, skew %.3f ns" \
  [dict size $latencies] $low $high $skew]
set by_name [dict create]
dict for {pin latency} $latencies {
  dict set by_name [get_full_name $pin] $latency
}
set leaves [dict create]
set launch_slack [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst findITerm X] eq "NULL"} {
    continue
  }
  # Leave the buffers that the clock tree stage holds, where the release asks
  # for it. insert_buffer stops the stage on a held buffer that drives
  # registers itself.
  if {[info exists clock_repair_skip_held] && [$inst isDoNotTouch]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set register [string map {\\ ""} [[$iterm getInst] getName]]
    set key $register/[[$iterm getMTerm] getName]
    if {[dict exists $by_name $key]} {
      dict lappend leaves [$inst getName] [dict get $by_name $key]
      set launch [get_property [get_pins $register/Q] slack_max]
      if {![dict exists $launch_slack [$inst getName]] || $launch < [dict get $launch_slack [$inst getName]]} {
        dict set launch_slack [$inst getName] $launch
      }
    }
  }
}

# Delay each leaf whose registers come earlier than the window below the
# latest, unless the delay would take its latest register past the latest or
# a path launched from it has too little setup slack to pay for the delay
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental
set touched {}
set delayed 0
dict for {leaf values} $leaves {
  set first [tcl::mathfunc::min {*}$values]
  set last [tcl::mathfunc::max {*}$values]
  if {$first >= $high - $clock_repair_window || $last + $clock_repair_step > $high} {
    continue
  }
  if {[dict get $launch_slack $leaf] < $clock_repair_launch_slack} {
    note [format "  kept %s (%d registers, %.3f to %.3f ns): a path from it has %.3f ns" $leaf \
      [llength $values] $first $last [dict get $launch_slack $leaf]]
    continue
  }
  set inst [$block findInst $leaf]
  lappend touched [[[$inst findITerm A] getNet] getName]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $clock_repair_buffer -load_pins [list $leaf/A] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkdelay_$delayed -net_name clkdelay_net_$delayed
  set net [[$inst findITerm A] getNet]
  $net setSigType CLOCK
  lappend touched [$net getName]
  note [format "  delayed %s (%d registers, %.3f to %.3f ns)" $leaf [llength $values] $first $last]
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
  -output_drc $reports_dir/clock_repair_drc.rpt -verbose 1

# Measure again, then repair what the new latencies leave
lassign [spread_of [signoff_latencies]] low high skew
note [format "after the leaf delays: latency %.3f to %.3f ns, skew %.3f ns at the sign-off's slow RC corner" \
  $low $high $skew]

# Resize clock buffers on the paths of the earliest and latest registers at
# the sign-off's RC corners, legalize the resized cells alone and route their
# nets again. The new wires can undo the gain, so the change is kept only if
# the tree still gains.
if {[info exists clock_even_steps]} {
  source flow/clock_balance.tcl
  set start_cost [end_cost [tree_sinks clk] 0.01]
  begin_tree_trial
  foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
  }
  global_route -start_incremental
  set resized [even_clock_ends clk $cts_buffers $cts_balance_max_slew $clock_even_steps $clock_even_levels]
  set touched {}
  foreach name $resized {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $resized && ![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $detail_route_bottom -top_routing_layer $detail_route_top \
    -output_drc $reports_dir/clock_repair_drc.rpt -verbose 1
  lassign [spread_of [signoff_latencies]] new_low new_high new_skew
  foreach name $resized {
    note "  resized $name to [[[$block findInst $name] getMaster] getName]"
  }
  note [format "after resizing %d clock cells: latency %.3f to %.3f ns, skew %.3f ns at the sign-off's slow RC corner" \
    [llength $resized] $new_low $new_high $new_skew]
  if {[lower_cost [end_cost [tree_sinks clk] 0.01] $start_cost]} {
    end_tree_trial 1
  } else {
    end_tree_trial 0
    note "resizing taken back"
  }
}
extract_parasitics -for_timing -ext_model_file $rcx_rules
repair_routed $setup_margin $hold_margin $rcx_rules $detail_route_bottom $detail_route_top
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
close $report

save_stage eco
