# Functional patch of the routed layout

source flow/settings.tcl
source flow/common.tcl
source eco/settings.tcl
set ::clock_tree_built 1
set start_dir [env_or ECO_START_DIR build/pnr]
set patch_file [env_or ECO_PATCH_FILE build/eco/patch/patch.tcl]

read_corners
read_db $start_dir/final.odb
read_constraints
source $patch_file

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $reports_dir/patch.rpt w]

proc note {text} {
  puts $text
  puts $::report $text
}

# Take out the fillers and keep the start cells with their placement status
remove_fillers
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
note "start: [dict size $start_status] cells, [llength [$block getNets]] nets"
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Net helpers
set touched [dict create]

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc connect_pin {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  foreach pattern $::eco_buffer_patterns {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc is_diode {iterm} {
  return [string match $::antenna_diode [[[$iterm getInst] getMaster] getName]]
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode $iterm]} {
      incr count
    }
  }
  return $count
}

# Find the net of a reference: a port, or a cell's output pin. A buffer of the
# synthesized netlist that the layout took out stands for its own input.
proc reference_net {ref} {
  lassign $ref kind name pin
  switch $kind {
    port {
      set net [[$::block findBTerm $name] getNet]

      # Skip the port's own input buffer, which must keep the port alone
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
      }
      return $net
    }
    cell {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "the layout has no cell $name"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        [$inst findITerm $pin] connect $net
      }
      return $net
    }
  }
  error "reference $ref has no driver"
}

# List a net and its copies behind buffers and inverter pairs, which all
# carry the same signal
proc is_inverter {inst} {
  return [string match $::eco_inverter_pattern [[$inst getMaster] getName]]
}

proc copies_of {net} {
  set seen [dict create [$net getName] 0]
  set queue [list [list $net 0]]
  set copies [list $net]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current parity
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set next_parity $parity
      } elseif {[is_inverter $inst]} {
        set next_parity [expr {1 - $parity}]
      } else {
        continue
      }
      set output ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal]} {
          set output [$candidate getNet]
        }
      }
      if {$output eq "" || $output eq "NULL" || [dict exists $seen [$output getName]]} {
        continue
      }

      # Stop at ports and at the chains' scan-out buffers, whose outputs
      # carry the signal only to the pins
      if {[llength [$output getBTerms]] > 0 || [string match $::eco_port_buffer_pattern [$inst getName]]} {
        continue
      }
      dict set seen [$output getName] $next_parity
      lappend queue [list $output $next_parity]
      if {$next_parity == 0} {
        lappend copies $output
      }
    }
  }
  return $copies
}

# Name the signal of a net by its first driver that is neither a buffer nor
# an inverter, with the count of inversions modulo two. Copies and clones of
# a signal that repair made get the same name.
proc signal_of {net} {
  set inverted 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      if {[llength [$net getBTerms]] > 0} {
        return [list port [[lindex [$net getBTerms] 0] getName] $inverted]
      }
      return [list none [$net getName] $inverted]
    }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[is_inverter $inst]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {1 - $inverted}]
    } else {
      return [list [$inst getName] [[$driver getMTerm] getName] $inverted]
    }
  }
}

proc flop_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr count
    }
  }
  return $count
}

# Pick the copy of a net whose driver lies nearest a point. Clock pins take
# only copies that clock registers, which are the leaves of the tree.
proc nearest_copy {net x y {leaf 0}} {
  set best $net
  set best_distance ""
  foreach copy [copies_of $net] {
    if {$leaf && ([flop_loads $copy] == 0 || [load_count $copy] >= $::eco_leaf_fanout)} {
      continue
    }

    set driver [driver_of $copy]
    if {$driver eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  if {$leaf && $best_distance eq ""} {
    error "no leaf of the tree of [$net getName] has room for another sink"
  }
  return $best
}

# Check the names and kinds of the new cells
array set scan_of $scan_map
foreach entry $patch_cells {
  lassign $entry name master pins
  if {[$block findInst $name] ne "NULL"} {
    error "new cell $name is already in the layout"
  }
  if {[$db findMaster $master] eq "NULL"} {
    error "no cell $master"
  }
}

# Add the cone cells and the new registers, registers as their scan twins
set added {}
set added_flops {}
set repair_cells {}
set cells $patch_cells
foreach entry $patch_registers {
  lassign $entry name master fresh pins
  if {$fresh} {
    if {![info exists scan_of($master)]} {
      error "register $name of $master has no scan twin"
    }
    lappend cells [list $name $scan_of($master) $pins]
    lappend added_flops $name
  }
}
foreach entry $cells {
  lassign $entry name master pins
  odb::dbInst_create $block [$db findMaster $master] $name
  lappend added $name
}

# Create the nets that the new cells drive
set driver_cell [dict create]
foreach entry $patch_cells {
  lassign $entry name master pins
  foreach {pin ref} $pins {
    if {[lindex $ref 0] eq "out"} {
      set net_name [lindex $ref 1]
      if {[$block findNet $net_name] ne "NULL"} {
        error "new net $net_name is already in the layout"
      }
      set net [odb::dbNet_create $block $net_name]
      [[$block findInst $name] findITerm $pin] connect $net
      touch $net
      dict set driver_cell $net_name $name
    }
  }
}
foreach name $added_flops {
  set net [odb::dbNet_create $block "${name}_q"]
  [[$block findInst $name] findITerm Q] connect $net
  touch $net
}

# Find the net of a reference of the patch
proc patch_net {ref} {
  if {[lindex $ref 0] eq "pin"} {
    lassign $ref kind name pin
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "the layout has no register $name"
    }
    set net [[$inst findITerm $pin] getNet]
    while {1} {
      set driver [driver_of $net]
      if {$driver eq "" || ![is_buffer [$driver getInst]]} {
        return $net
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  if {[lindex $ref 0] eq "net"} {
    set net [$::block findNet [lindex $ref 1]]
    if {$net eq "NULL"} {
      error "net [lindex $ref 1] of the patch has no driver"
    }
    return $net
  }
  return [reference_net $ref]
}

proc is_new_flop {ref} {
  return [expr {[lindex $ref 0] eq "cell" && [lsearch -exact $::added_flops [lindex $ref 1]] >= 0}]
}

# Place each new cell at the middle of what it connects to, leaving out
# nets with many loads (clock, reset, scan enable)
proc anchor_point {net} {
  set driver [driver_of $net]
  if {$driver ne "" && [load_count $net] <= $::eco_anchor_fanout} {
    return [[$driver getInst] getLocation]
  }
  return ""
}

set anchors [dict create]
set neighbours [dict create]
set positions [dict create]
foreach entry $patch_registers {
  lassign $entry name master fresh pins
  if {!$fresh} {
    dict set positions $name [[$block findInst $name] getLocation]
  }
  dict set anchors $name {}
  dict set neighbours $name {}
}
foreach name $added {
  dict set anchors $name {}
  dict set neighbours $name {}
}
foreach entry [concat $cells $patch_registers] {
  if {[llength $entry] == 4} {
    lassign $entry name master fresh pins
  } else {
    lassign $entry name master pins
  }
  foreach {pin ref} $pins {
    if {[lindex $ref 0] in {out pin}} {
      continue
    }
    if {[lindex $ref 0] eq "net"} {
      set other [dict get $driver_cell [lindex $ref 1]]
    } elseif {[is_new_flop $ref]} {
      set other [lindex $ref 1]
    } else {
      set point [anchor_point [reference_net $ref]]
      if {$point ne ""} {
        dict lappend anchors $name $point
      }
      continue
    }
    dict lappend neighbours $name $other
    dict lappend neighbours $other $name
  }
}
for {set round 0} {$round < 50} {incr round} {
  foreach name $added {
    set points [dict get $anchors $name]
    foreach other [dict get $neighbours $name] {
      if {[dict exists $positions $other]} {
        lappend points [dict get $positions $other]
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set sx 0
    set sy 0
    foreach point $points {
      lassign $point x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    dict set positions $name [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
  }
}
foreach name $added {
  if {![dict exists $positions $name]} {
    error "new cell $name connects to nothing placed"
  }
  lassign [dict get $positions $name] x y
  set inst [$block findInst $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Move each new register to the leaf of its clock tree that is nearest and
# has room, so that its clock arrives with its neighbours'
foreach entry $cells {
  lassign $entry name master pins
  if {[lsearch -exact $added_flops $name] < 0} {
    continue
  }
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set leaf [nearest_copy [patch_net [dict get $pins CLK]] $x $y 1]
  set sx 0
  set sy 0
  set count 0
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] lx ly
      set sx [expr {$sx + $lx}]
      set sy [expr {$sy + $ly}]
      incr count
    }
  }
  $inst setLocation [expr {$sx / $count}] [expr {$sy / $count}]
  note "clock: $name on [$leaf getName], moved from [expr {$x / $dbu}] [expr {$y / $dbu}]"
}

# Connect the inputs of the new cells, each to the nearest copy of its
# signal, clock pins to a leaf of their tree
foreach entry $cells {
  lassign $entry name master pins
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  foreach {pin ref} $pins {
    if {[lindex $ref 0] eq "out"} {
      continue
    }
    set net [patch_net $ref]
    if {[lindex $ref 0] ne "net"} {
      set net [nearest_copy $net $x $y [expr {$pin eq "CLK"}]]
    }
    connect_pin [$inst findITerm $pin] $net
  }
}

# Feed the kept registers from their new cones
set rewired 0
foreach entry $patch_registers {
  lassign $entry name master fresh pins
  if {$fresh} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "changed register $name is not in the layout"
  }
  lassign [$inst getLocation] x y
  foreach {pin ref} $pins {
    if {$pin in {CLK RESET_B}} {
      continue
    }
    set net [patch_net $ref]
    if {[lindex $ref 0] ne "net"} {
      set net [nearest_copy $net $x $y]
    }
    connect_pin [$inst findITerm $pin] $net
    incr rewired
  }
}

# Give each new register its scan enable and a place in the nearest chain
# of its clock, never behind a synchronizer's first stage
proc scan_successor {inst} {
  set net [[$inst findITerm Q] getNet]
  foreach copy [copies_of $net] {
    foreach iterm [$copy getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
    }
    foreach iterm [$copy getITerms] {
      if {[string match scan_out_buffer_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
        return $iterm
      }
    }
  }
  return ""
}

proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    if {[is_buffer $source]} {
      set net [[$source findITerm A] getNet]
    } elseif {[$source findITerm GATE] ne "NULL" && [$source findITerm CLK] ne "NULL"} {
      set net [[$source findITerm CLK] getNet]
    } else {
      break
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  return [[[driver_of $net] getInst] getName]
}

# Trace the chains from their scan inputs
set chain_of [dict create]
set chain_length [dict create]
for {set chain 0} {$chain <= $scan_chains_core} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set count 0
  while {1} {
    set next ""
    foreach copy [copies_of $net] {
      foreach iterm [$copy getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq ""} {
      break
    }
    dict set chain_of [$next getName] $chain
    incr count
    set net [[$next findITerm Q] getNet]
  }
  dict set chain_length $chain $count
}
note "chains before: [dict values $chain_length]"

set enable_net [[$block findBTerm $scan_enable_port] getNet]
foreach name $added_flops {
  set flop [$block findInst $name]
  lassign [$flop getLocation] x y
  connect_pin [$flop findITerm SCE] [nearest_copy $enable_net $x $y]

  # Pick the chain flop whose link the new one lengthens least, in the
  # nearest of the shortest core chains, so that chains stay within one flop
  set shortest ""
  for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
    set length [dict get $chain_length $chain]
    if {$shortest eq "" || $length < $shortest} {
      set shortest $length
    }
  }
  set source [clock_source $flop]
  set best ""
  set best_cost ""
  foreach inst [$block getInsts] {
    if {$inst eq $flop || [$inst findITerm SCD] eq "NULL" || [lsearch -exact $added_flops [$inst getName]] >= 0} {
      continue
    }
    lassign [$inst getLocation] fx fy
    if {abs($fx - $x) + abs($fy - $y) > $eco_chain_radius * $dbu} {
      continue
    }
    set first_stage 0
    foreach pattern $sync_first_stage_patterns {
      if {[string match $pattern [$inst getName]]} {
        set first_stage 1
      }
    }
    if {$first_stage || ![dict exists $chain_of [$inst getName]]} {
      continue
    }
    set chain [dict get $chain_of [$inst getName]]
    if {$chain >= $scan_chains_core || [dict get $chain_length $chain] != $shortest
        || [clock_source $inst] ne $source} {
      continue
    }
    set next [scan_successor $inst]
    if {$next eq ""} {
      continue
    }
    lassign [[$next getInst] getLocation] nx ny
    set cost [expr {abs($fx - $x) + abs($fy - $y) + abs($nx - $x) + abs($ny - $y)
                    - abs($nx - $fx) - abs($ny - $fy)}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
      set best_next $next
    }
  }
  if {$best eq ""} {
    error "no chain flop on the clock of $name within $eco_chain_radius um"
  }
  set q_net [[$flop findITerm Q] getNet]
  connect_pin [$flop findITerm SCD] [nearest_copy [[$best findITerm Q] getNet] $x $y]
  connect_pin $best_next $q_net
  set chain [dict get $chain_of [$best getName]]
  dict set chain_of $name $chain
  dict incr chain_length $chain
  note "scan: $name after [$best getName], before [[$best_next getInst] getName], chain $chain"
}

note "chains after: [dict values $chain_length]"

# Take out the cells whose outputs now drive nothing, and diodes left alone
set swept {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "" && [load_count $net] == 0 && [llength [$net getBTerms]] == 0} {
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {![$master isBlock] && [$inst findITerm CLK] eq "NULL"} {
        foreach iterm [$net getITerms] {
          if {[is_diode $iterm]} {
            lappend swept "[[$iterm getInst] getName] $antenna_diode"
            odb::dbInst_destroy [$iterm getInst]
          }
        }
        foreach iterm [$inst getITerms] {
          touch [$iterm getNet]
        }
        lappend swept "[$inst getName] [$master getName]"
        odb::dbInst_destroy $inst
        set sweeping 1
      }
    } elseif {$driver eq "" && [llength [$net getBTerms]] == 0} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match $antenna_diode [[$inst getMaster] getName]]} {
          lappend swept "[$inst getName] [[$inst getMaster] getName]"
          odb::dbInst_destroy $inst
          set sweeping 1
        }
      }
    }
  }
}

# Drop the nets left without pins, and stop on a net with loads and no driver
set dropped 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    dict unset touched $net_name
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $net_name
    incr dropped
    continue
  }
  if {[driver_of $net] eq "" && [llength [$net getBTerms]] == 0} {
    error "net $net_name has loads and no driver after the patch"
  }
}

# Legalize the new cells with every start cell locked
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

# Repair slew, load, fanout and timing on the changed nets alone: every
# start cell and every other net is held
proc hold_start {value} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_status [$inst getName]]} {
      $inst setDoNotTouch $value
    }
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {![dict exists $::touched [$net getName]] || [flop_loads $net] > 0} {
      $net setDoNotTouch $value
    }
  }
}

set cells_before [llength [$block getInsts]]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
hold_start 1
estimate_parasitics -placement
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
if {[sta::worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
}
repair_timing -hold -hold_margin $hold_margin
hold_start 0
set patched $added
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_status $name]} {
    lappend added $name
    if {[lsearch -exact $patched $name] < 0} {
      lappend repair_cells $name
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
  }
}
note "repair cells: [llength $repair_cells]"

# Legalize the repair cells the same way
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

# Route the changed nets again
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    dict unset touched $net_name
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

note "cells added: [llength $added] ([llength $added_flops] scan flops)"
foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  note [format "  added %s %s at %.2f %.2f" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
note "register inputs fed from new cones: $rewired"
note "dead cells swept: [llength $swept]"
foreach entry $swept {
  note "  swept $entry"
}
note "nets dropped: $dropped"
note "nets to route again: [dict size $touched]"
close $report
set fh [open $reports_dir/patch_nets.txt w]
foreach net_name [lsort [dict keys $touched]] {
  puts $fh $net_name
}
close $fh
set fh [open $reports_dir/patch_cells.txt w]
foreach name [lsort $added] {
  puts $fh $name
}
close $fh

# Time the patched layout on global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_timing patch

save_stage patch
