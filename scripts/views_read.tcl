# Fresh timing session on the hand-off views

source scripts/views_kit.tcl
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)

# Read the kit's cells and SRAMs, then the views alone
foreach lib $kit_liberty($corner) {
  read_liberty $lib
}
read_verilog $views_dir/hoist_sync.v
link_design hoist_sync
read_spef $views_dir/hoist_sync_$corner.spef
read_sdc $views_dir/hoist_sync_$mode.sdc

# Report the block and its port budgets
puts [format "read: %s %s, worst setup slack %+.3f ns, worst hold slack %+.3f ns" \
  $mode $corner [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set groups {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $clock_ports} {
    dict lappend groups [regsub {\[\d+\]$} $name {}] $name
  }
}
foreach group [lsort [dict keys $groups]] {
  set names [dict get $groups $group]
  set inputs [get_ports $names -filter "direction == input"]
  set outputs [get_ports $names -filter "direction == output"]
  set slacks {}
  foreach side {max min} {
    set worst ""
    foreach {option ports} [list -from $inputs -to $outputs] {
      if {![llength $ports]} {
        continue
      }
      # Take each slack at once, since the next search frees these paths
      foreach path [find_timing_paths $option $ports -path_delay $side -group_path_count 1000] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {$worst eq ""} {
      lappend slacks untimed
    } else {
      lappend slacks "[format %+.3f $worst] ns"
    }
  }
  puts [format "read: %s %s, %-14s setup %-10s hold %s" $mode $corner $group {*}$slacks]
}
puts "read: $mode $corner done"
