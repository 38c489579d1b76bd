# Placement legalization and repair

source flow/settings.tcl
source flow/common.tcl
open_stage scan_stitch

# Buffer the ports and repair slew, load and fanout, scan enable included
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin $repair_margin -cap_margin $repair_margin

# Legalize, then repair setup before the clock tree
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# Stop on an unconstrained endpoint
if {![check_setup -unconstrained_endpoints -no_clock]} {
  error "the constraints leave endpoints unconstrained or registers unclocked"
}

# Stop on a macro that is not fixed inside the core or that overlaps another
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] is not fixed inside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# Stop on a supply pin without a net or a supply net in pieces
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "$open_pins supply pins are on no net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report placed timing at the slow corner and hold at the fast one
estimate_parasitics -placement
report_timing place
report_design_area

write_verilog $results_dir/place.v
save_stage place 1
