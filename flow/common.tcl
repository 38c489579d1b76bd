# Stage databases and timing set-up

proc read_corners {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib $::liberty($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_constraints {} {
  read_sdc $::sdc_file
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::rc_file
  set_dont_use $::dont_use
}

proc open_stage {name} {
  read_corners
  read_db $::results_dir/$name.odb
  read_constraints
}

proc save_stage {name {with_def 0}} {
  write_db $::results_dir/$name.odb
  if {$with_def} {
    write_def $::results_dir/$name.def
  }
  puts "stage $name saved"
}

proc report_timing {name} {
  set report $::reports_dir/$name.timing.rpt
  file delete -force $report
  foreach path {max min} {
    report_worst_slack -$path -digits 3 >> $report
    report_tns -$path -digits 3 >> $report
    report_worst_slack -$path -digits 3
    report_tns -$path -digits 3
  }
  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -format end >> $report
  report_checks -path_delay max -corner slow -path_group clk -group_path_count 5 \
    -fields {slew cap fanout} -format full_clock_expanded >> $report
  report_checks -path_delay min -corner fast -group_path_count 5 \
    -fields {slew cap fanout} -format full_clock_expanded >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# Outline on the site and row grid
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_near {value step} {
  return [expr {round($value / $step) * $step}]
}

proc notch_corner {width height} {
  return [list \
    [snap_near [expr {(1.0 - $::notch_width_fraction) * $width}] $::site_width] \
    [snap_near [expr {(1.0 - $::notch_height_fraction) * $height}] $::row_height]]
}

# Take the outline of a stage's database into die_width, die_height, notch_x and notch_y
proc read_outline {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set ::die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
  set ::die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
  lassign [notch_corner $::die_width $::die_height] ::notch_x ::notch_y
}

# Take the sign-off's cut resistance where the release settings give it. The
# platform's RC script sets the cuts to a tenth of the technology LEF's value.
proc apply_cut_resistance {} {
  if {![info exists ::signoff_cut_resistance]} {
    return
  }
  foreach {layer ohms} $::signoff_cut_resistance {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
