# Scan chain stitch

source flow/settings.tcl
source flow/common.tcl
open_stage global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back through gates and buffers to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "~[$bterm getName]" : [$bterm getName]}]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master_name]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return ""
    }
  }
  return ""
}

proc location_of {inst} {
  return [$inst getLocation]
}

# Sort the scan flops by clock
set groups [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  dict lappend groups $root $inst
}
foreach root [dict keys $groups] {
  puts "clock [expr {$root eq "" ? "(none)" : $root}]: [llength [dict get $groups $root]] scan flops"
}
foreach root [dict keys $groups] {
  if {$root ni [list $scan_core_clock $scan_ring_clock]} {
    error "scan flops on clock '$root' have no chain"
  }
}

# Pair each synchronizer first stage with the second stage that it drives
set follower [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set first_stage 0
  foreach pattern $sync_first_stage_patterns {
    if {[string match $pattern $name]} {
      set first_stage 1
    }
  }
  if {!$first_stage} {
    continue
  }
  set seconds {}
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] ne "NULL"} {
      lappend seconds [$load getInst]
    }
  }
  if {[llength $seconds] != 1} {
    error "synchronizer first stage $name drives [llength $seconds] flops"
  }
  dict set follower $name [lindex $seconds 0]
}
puts "synchronizer first stages: [dict size $follower]"

# Order a group along a snake of horizontal bands, a first stage and its
# second stage as one unit
proc snake_units {insts follower band_height} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set seconds {}
  dict for {first second} $follower {
    lappend seconds [$second getName]
  }
  set keyed {}
  foreach inst $insts {
    set name [$inst getName]
    if {$name in $seconds} {
      continue
    }
    set unit [list $inst]
    if {[dict exists $follower $name]} {
      lappend unit [dict get $follower $name]
    }
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $unit]
  }
  set units {}
  foreach entry [lsort -integer -index 1 $keyed] {
    lappend units $entry
  }
  set units [lsort -integer -index 0 $units]
  set ordered {}
  foreach entry $units {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Cut the core clock's units into balanced chains
set core_units [snake_units [dict get $groups $scan_core_clock] $follower $scan_band_height]
set total [llength [dict get $groups $scan_core_clock]]
set chains {}
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
  set target [expr {$total / $scan_chains_core + ($chain < $total % $scan_chains_core ? 1 : 0)}]
  set members {}
  while {[llength $members] < $target} {
    set unit [lindex $core_units 0]
    if {[llength $unit] > $target - [llength $members]} {
      # Take the next single flop ahead of a pair that would overfill the chain
      set index 0
      while {[llength [lindex $core_units $index]] != 1} {
        incr index
      }
      set unit [lindex $core_units $index]
      set core_units [lreplace $core_units $index $index]
    } else {
      set core_units [lrange $core_units 1 end]
    }
    lappend members {*}$unit
  }
  lappend chains $members
}
if {[llength $core_units] != 0} {
  error "[llength $core_units] scan units are left over"
}
set ring_chain {}
if {[dict exists $groups $scan_ring_clock]} {
  foreach unit [snake_units [dict get $groups $scan_ring_clock] $follower $scan_band_height] {
    lappend ring_chain {*}$unit
  }
}
lappend chains $ring_chain

# Wire each chain from its scan input to its scan output
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

set report [open $reports_dir/scan_chains.rpt w]
set index 0
foreach members $chains {
  set previous [port_net "scan_in\[$index\]"]
  set position 0
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_$position"]
      $q connect $previous
    }
    incr position
  }

  # Feed the scan-out buffer from the last flop and drop its tie
  set buffer [$block findInst "scan_out_buffer_$index"]
  if {$buffer eq "NULL"} {
    error "scan_out_buffer_$index is missing"
  }
  set input [$buffer findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
          if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $tie_net
    }
  }
  if {[llength $members] > 0} {
    lassign [[lindex $members end] getLocation] x y
    $buffer setLocation $x $y
  }
  $buffer setPlacementStatus PLACED

  set clock [expr {$index < $scan_chains_core ? $scan_core_clock : $scan_ring_clock}]
  puts $report "chain $index clock $clock length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
  puts "chain $index on $clock: [llength $members] flops"
  incr index
}
close $report
global_connect

save_stage scan_stitch
