# Broadcast nets of the sample buffer's read registers

source flow/settings.tcl
set def_file $::env(BROADCAST_DEF)
set spef_file [env_or BROADCAST_SPEF ""]
set tree_built [env_or BROADCAST_TREE 0]

# Read the layout at the slow corner
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
define_corners slow
foreach lib $liberty(slow) {
  read_liberty -corner slow $lib
}
read_def $def_file
source $rc_file
if {$spef_file ne ""} {
  read_spef -corner slow $spef_file
  puts "parasitics from $spef_file"
} else {
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
}
set ::clock_tree_built $tree_built
read_sdc constraints/hoist_sync_func_case.sdc
foreach sdc $::env(BROADCAST_SDC) {
  read_sdc $sdc
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Inverters count as repeaters, because synthesis often hands a tree the
# complement of a row bit through one inverter that serves several trees.
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Find the read registers by name
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_sample_buffer\.row_data\[(\d+)\]} $name -> bit] && [$inst findITerm Q] ne "NULL"} {
    dict set registers $bit $inst
  }
}
puts "read registers: [dict size $registers]"

# Walk each register's net and its repeaters
foreach bit [lsort -integer [dict keys $registers]] {
  set inst [dict get $registers $bit]
  set q [$inst findITerm Q]
  set sta_pin [sta::find_pin "[string map {\\ {}} [$inst getName]]/Q"]
  set slack [get_property $sta_pin slack_max]
  lassign [pin_xy $q] x y
  puts [format "bit %d %s %s %d %d" $bit [$inst getName] $slack $x $y]
  set pending [list [$q getNet]]
  set sinks 0
  set repeaters 0
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    puts "net $bit [$net getName]"
    foreach iterm [$net getITerms] {
      lassign [pin_xy $iterm] px py
      puts "pin [$net getName] $px $py"
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_repeater $load]} {
        incr repeaters
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] ne "SCD"} {
        incr sinks
      }
    }
  }
  puts "sinks $bit $sinks $repeaters"
}
puts "units $dbu"
puts "broadcast walk done"
