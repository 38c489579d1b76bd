# Clock tree balance by cell size

# Register and SRAM clock pins of a clock, clock gates left out
proc tree_sinks {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set gate 0
    foreach out [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend pins $pin
    }
  }
  return $pins
}

# Resizable clock buffers between the root and a clock pin, the leaf first
proc path_buffers {pin sizes} {
  set buffers {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] in $sizes && ![$inst isDoNotTouch]} {
      lappend buffers [string map {\\ ""} [$inst getName]]
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  return $buffers
}

# Skew, then the summed latency of the pins within a margin of either end, the
# worse of the late arrival (slow corner) and the early one (fast corner)
proc end_cost {pins margin} {
  set skew 0.0
  set crowd 0.0
  foreach property {arrival_max_rise arrival_min_rise} {
    set values [lmap pin $pins {get_property $pin $property}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set skew [expr {max($skew, $high - $low)}]
    foreach value $values {
      set crowd [expr {$crowd + max(0.0, $low + $margin - $value) + max(0.0, $value - $high + $margin)}]
    }
  }
  return [list $skew $crowd]
}

proc lower_cost {cost than} {
  lassign $cost skew crowd
  lassign $than old_skew old_crowd
  return [expr {$skew < $old_skew - 0.0005 || ($skew < $old_skew + 0.0002 && $crowd < $old_crowd - 0.0005)}]
}

# Clock pins of the few earliest and of the few latest leaves
proc end_pins {pins count} {
  set ranked [lsort -real -index 0 [lmap pin $pins {list [get_property $pin arrival_max_rise] $pin}]]
  set chosen {}
  foreach side [list $ranked [lreverse $ranked]] {
    set nets {}
    foreach entry $side {
      set net [[sta::sta_to_db_pin [lindex $entry 1]] getNet]
      if {$net ni $nets} {
        lappend nets $net
        lappend chosen [lindex $entry 1]
      }
      if {[llength $nets] >= $count} {
        break
      }
    }
  }
  return $chosen
}

# Resize the buffers on the paths of the earliest and latest clock pins, one
# cell a step, while the skew falls or the pins near either end draw in. A step
# looks at the paths of the three earliest and three latest leaves, and of more
# leaves where those give nothing, and at most levels buffers up from each leaf
# (0: all). Returns the resized cells.
proc even_clock_ends {clock sizes max_slew steps {levels 0}} {
  set pins [tree_sinks $clock]
  set cost [end_cost $pins 0.01]
  set start [lindex $cost 0]
  set resized {}
  set step 0
  set count 3
  while {$step < $steps} {
    set candidates {}
    foreach pin [end_pins $pins $count] {
      set buffers [path_buffers $pin $sizes]
      if {$levels > 0} {
        set buffers [lrange $buffers 0 [expr {$levels - 1}]]
      }
      lappend candidates {*}$buffers
    }
    set best ""
    foreach name [lsort -unique $candidates] {
      set master [get_property [get_cells $name] ref_name]
      set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"]
      foreach size $sizes {
        if {$size eq $master} {
          continue
        }
        replace_cell $name $size
        if {[tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]] > $max_slew} {
          continue
        }
        set new_cost [end_cost $pins 0.01]
        if {[lower_cost $new_cost $cost]} {
          set best [list $name $size]
          set cost $new_cost
        }
      }
      replace_cell $name $master
    }
    if {$best ne ""} {
      replace_cell {*}$best
      lappend resized [lindex $best 0]
      incr step
      set count 3
    } elseif {$count < 12} {
      set count [expr {$count * 2}]
    } else {
      break
    }
  }
  puts [format "clock ends of %s: skew %.3f to %.3f ns in %d steps" $clock $start [lindex $cost 0] $step]
  return [lsort -unique $resized]
}
