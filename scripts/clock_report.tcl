# Clock tree report for one mode and corner

source flow/settings.tcl
set def_file $::env(CLOCK_DEF)
set spef_file [env_or CLOCK_SPEF ""]
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set sdc_files $::env(CLOCK_SDC)

# Read the layout with this corner's views
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
define_corners $corner
foreach lib $liberty($corner) {
  read_liberty -corner $corner $lib
}
read_def $def_file
source $rc_file

# Parasitics come before the constraints, whose port budgets count from the
# mean clock arrival of this layout.
if {$spef_file ne ""} {
  read_spef -corner $corner $spef_file
  puts "parasitics from $spef_file"
} else {
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
}

# Record clock-path slew limits as the constraints set them
set ::clock_path_limits {}
rename set_max_transition own_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_path_limits $args
  }
  uplevel 1 [list own_set_max_transition {*}$args]
}

set ::clock_tree_built 1
foreach sdc $sdc_files {
  puts "reading $sdc"
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Registers that launch to or capture from a functional or scan port
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {rst_n ring_rst_n scan_en test_mode}} {
    lappend data_inputs $port
  }
}
set port_registers [dict create]
foreach inst [sta::get_fanout -from $data_inputs -flat -endpoints_only -only_cells] {
  dict set port_registers [get_full_name $inst] 1
}
foreach inst [sta::get_fanin -to [all_outputs] -flat -startpoints_only -only_cells] {
  dict set port_registers [get_full_name $inst] 1
}
puts "port registers: [dict size $port_registers]"

# Latency at a clock pin, midway between early and late
proc latency_of {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || [string is alpha $late] || [string is alpha $early]} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

proc summary {clock group pins} {
  set values {}
  set low ""
  set high ""
  foreach pin $pins {
    set value [latency_of $pin]
    if {$value eq ""} {
      puts "unclocked $clock [get_full_name $pin]"
      continue
    }
    lappend values $value
    if {$low eq "" || $value < [lindex $low 0]} {
      set low [list $value [get_full_name $pin]]
    }
    if {$high eq "" || $value > [lindex $high 0]} {
      set high [list $value [get_full_name $pin]]
    }
  }
  if {[llength $values] == 0} {
    puts "latency $clock $group 0"
    return
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "latency %s %s %d %.4f %.4f %.4f %.4f %s %s" $clock $group [llength $values] \
    [lindex $low 0] $mean [lindex $high 0] [expr {[lindex $high 0] - [lindex $low 0]}] \
    [lindex $low 1] [lindex $high 1]]
}

# Insertion delay and skew of each clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  set flops {}
  set macros {}
  set ports {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set inst [$pin instance]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      lappend macros $pin
      continue
    }
    set gate 0
    foreach out [get_pins -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    lappend flops $pin
    if {[dict exists $port_registers [get_full_name $inst]]} {
      lappend ports $pin
    }
  }
  puts "sinks $name [llength $flops] [llength $macros] [llength $ports]"
  summary $name tree [concat $flops $macros]
  summary $name flops $flops
  summary $name macros $macros
  summary $name ports $ports
}

# Clock gate above a sink, or the port for a sink on the ungated tree
proc branch_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return tree
    }
    set inst [$driver getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        set input $candidate
      }
    }
    if {$input eq ""} {
      return tree
    }
    set net [$input getNet]
  }
  return tree
}

# Latency of each branch, and the earliest and latest sinks
foreach clock [all_clocks] {
  set name [get_name $clock]
  set branches [dict create]
  set sinks {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set inst [$pin instance]
    set gate 0
    foreach out [get_pins -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    set branch [branch_of $pin]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      set branch "${branch}:sram"
    }
    dict lappend branches $branch $pin
    set value [latency_of $pin]
    if {$value ne ""} {
      lappend sinks [list $value [get_full_name $pin] $branch]
    }
  }
  dict for {branch pins} $branches {
    set values {}
    foreach pin $pins {
      set value [latency_of $pin]
      if {$value ne ""} {
        lappend values $value
      }
    }
    if {[llength $values] == 0} {
      continue
    }
    set values [lsort -real $values]
    puts [format "branch %s %s %d %.4f %.4f %.4f" $name [string map {" " _} $branch] [llength $values] \
      [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
  }
  set sinks [lsort -real -index 0 $sinks]
  if {[env_or CLOCK_SINKS ""] ne ""} {
    set handle [open [env_or CLOCK_SINKS ""]_$name.txt w]
    foreach entry $sinks {
      puts $handle $entry
    }
    close $handle
  }
  foreach entry [lrange $sinks 0 4] {
    puts [format "early %s %.4f %s %s" $name {*}$entry]
  }
  foreach entry [lrange $sinks end-4 end] {
    puts [format "late %s %.4f %s %s" $name {*}$entry]
  }
}

# Slew along the clock paths where the constraints limit it
set limits [dict create]
foreach call $::clock_path_limits {
  set value ""
  foreach word [lrange $call 0 end-1] {
    if {[string is double -strict $word]} {
      set value $word
    }
  }
  if {$value eq ""} {
    error "cannot read the limit of set_max_transition $call"
  }
  foreach clock [lindex $call end] {
    dict set limits [get_name $clock] $value
    puts "slew_limit [get_name $clock] $value"
  }
}
if {[dict size $limits] == 0} {
  puts "slew_limit none"
} else {
  set checked [dict create]
  set worst [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {![dict exists $limits $name]} {
        continue
      }
      dict incr checked $name
      if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slew [get_full_name $pin]]
      }
      if {$slew > [dict get $limits $name]} {
        puts [format "over %s %s %.4f %s" $name [get_full_name $pin] $slew [dict get $limits $name]]
      }
    }
  }
  dict for {name limit} $limits {
    if {![dict exists $checked $name]} {
      puts "slew $name 0"
      continue
    }
    lassign [dict get $worst $name] slew pin
    puts [format "slew %s %d %.4f %s" $name [dict get $checked $name] $slew $pin]
  }
}

# Path-based skew as the timer reports it
report_clock_skew -setup -digits 3
puts "clock report done"
