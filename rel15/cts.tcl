# Clock tree of release 1.5

source flow/settings.tcl
source flow/common.tcl
# Keep the flow's repair margins here; the release's are for its last repair
set repair_margins [list $setup_margin $hold_margin]
source $::env(RELEASE_SETTINGS)
source flow/clock_balance.tcl
source tools/clock_tree.tcl
open_stage place

# Time the tree as the sign-off extracts it
# The estimate then follows the extraction rules, and the cuts take the
# sign-off's resistance, ten times the platform RC script's. Branches through
# many cuts otherwise come out up to 50 ps later at sign-off than here.
estimate_from_rules $rcx_rules
apply_cut_resistance

# Find the sample banks and their register channels
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [expr {round($row_height * $dbu)}]
set site [expr {round($site_width * $dbu)}]
set clock_net [[$block findBTerm $scan_core_clock] getNet]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sample_master} {
    lappend banks [list [[$inst getBBox] yMin] $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
set arm_floor [expr {[lindex $banks 0 0] - round($sample_channel * $dbu)}]
set arm_east [tcl::mathfunc::max {*}[lmap entry $banks {[[lindex $entry 1] getBBox] xMax}]]

# Channels below the banks
set channels {}
set channel_floor $arm_floor
foreach entry $banks {
  set box [[lindex $entry 1] getBBox]
  lappend channels [list $channel_floor [$box yMin]]
  set channel_floor [$box yMax]
}

# Index of the channel between two banks that holds a point, or -1. The lowest
# channel is open to the south, so it counts as outside.
proc closed_channel {x y} {
  if {$x >= $::arm_east} {
    return -1
  }
  for {set index 1} {$index < [llength $::channels]} {incr index} {
    lassign [lindex $::channels $index] low high
    if {$y >= $low && $y <= $high} {
      return $index
    }
  }
  return -1
}

# Loads of a net by closed channel
proc loads_by_channel {net} {
  set groups [dict create]
  foreach load [$net getITerms] {
    if {![$load isOutputSignal]} {
      lassign [[$load getInst] getLocation] x y
      dict lappend groups [closed_channel $x $y] $load
    }
  }
  return $groups
}

# Clock gates of clk
set gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach output [get_pins -of_objects [get_cells [string map {\\ ""} [$inst getName]]] -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set net [[sta::sta_to_db_pin $output] getNet]
      if {$net ne "NULL"} {
        lappend gates [list $inst $net]
      }
    }
  }
}

# Move each clock gate of the sample arm to its registers
# Placement leaves some gates one channel away from their registers, and the
# gated branch must then run round the bank between them. A gate with
# registers on both sides of a bank goes to the east end of the channel that
# holds most of them. Left among them, its branch round the bank to the few on
# the other side set the insertion delay of the whole tree.
foreach entry $gates {
  lassign $entry inst net
  set groups [loads_by_channel $net]
  set members {}
  dict for {index loads} $groups {
    if {[llength $loads] > [llength $members]} {
      set members $loads
    }
  }
  set xs {}
  set ys {}
  foreach load $members {
    lassign [[$load getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  if {$x >= $arm_east || $y < $arm_floor} {
    continue
  }
  if {[dict size $groups] > 1} {
    foreach channel $channels {
      lassign $channel low high
      if {$y >= $low && $y <= $high} {
        set x [expr {$arm_east + round($macro_halo_x * $dbu)}]
        set y [expr {($low + $high) / 2}]
      }
    }
  }
  $inst setLocation [expr {$x / $site * $site}] [expr {$y / $row * $row}]
}

# Give a gate's registers in another closed channel a buffer at that channel's
# east end, and the registers outside the closed channel of a gate one at the
# east end of the gate's own
# The tree's clusters would otherwise join registers on both sides of a bank.
# The estimate takes such a wire straight across the bank, and the router runs
# it round the bank's east end, up to 190 ps later.
set held {}
set index 0
foreach entry $gates {
  lassign $entry inst net
  lassign [$inst getLocation] x y
  set home [closed_channel $x $y]
  dict for {channel loads} [loads_by_channel $net] {
    if {$channel == $home} {
      continue
    }
    lassign [lindex $channels [expr {$channel >= 0 ? $channel : $home}]] low high
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] "clkbuf_bank_end_$index"]
    set branch [odb::dbNet_create $block "clknet_bank_end_$index"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach load $loads {
      $load disconnect
      $load connect $branch
    }
    $buffer setLocation [expr {$arm_east + round($macro_halo_x * $dbu)}] [expr {($low + $high) / 2 / $row * $row}]
    $buffer setPlacementStatus PLACED
    lappend held $buffer
    puts "[$inst getName]: [llength $loads] clock pins of channel $channel on clkbuf_bank_end_$index"
    incr index
  }
}

# Give the clock pins of each channel a buffer of their own at the channel's
# east end, and the channel buffers one buffer beside them, so that no tree net
# crosses a bank
set arm [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] clkbuf_arm]
set arm_net [odb::dbNet_create $block clknet_arm]
$arm_net setSigType CLOCK
[$arm findITerm A] connect $clock_net
[$arm findITerm X] connect $arm_net
lappend held $arm
set channel_floor $arm_floor
set index 0
foreach entry $banks {
  set box [[lindex $entry 1] getBBox]
  set low $channel_floor
  set high [$box yMin]
  set members {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {$y >= $low && $y <= $high && $x < $arm_east} {
      lappend members $iterm
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] "clkbuf_channel_$index"]
  set net [odb::dbNet_create $block "clknet_channel_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $arm_net
  [$buffer findITerm X] connect $net
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$arm_east + round($macro_halo_x * $dbu)}] [expr {($low + $high) / 2 / $row * $row}]
  $buffer setPlacementStatus PLACED
  lappend held $buffer
  puts "channel $index: [llength $members] clock pins from y [expr {$low / $dbu}] to [expr {$high / $dbu}] um"
  set channel_floor [$box yMax]
  incr index
}
set arm_y [expr {($arm_floor + $channel_floor) / 2 / $row * $row}]
$arm setLocation [expr {$arm_east + round(($macro_halo_x + $cts_arm_offset) * $dbu)}] $arm_y
$arm setPlacementStatus PLACED
detailed_placement
global_connect

# Hold the arm and channel buffers where they are
# The tree builder otherwise moves them towards the bank clock pins.
foreach inst $held {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}

# Build the trees of clk and ring_clk within the fanout limit
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
build_clock_tree $cts_buffers $cts_root_buffer $cts_cluster_size $cts_cluster_diameter $cts_max_skew
detailed_placement

# Read the constraints again so that port budgets follow the trees
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
report_cts

# Repair setup, then hold at both corners
lassign $repair_margins setup_margin hold_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Even out the tree on its global routes at the sign-off's RC corners
# The placement estimate misses the detours of the trunks round the banks by
# up to 50 ps a branch, and the hold buffers of the bank inputs crowd the
# channels, so this comes after the repairs. The global routes are dropped
# afterwards, and the global route stage routes the design anew.
estimate_from_rules $rcx_rules
apply_cut_resistance
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing -spef_file $results_dir/cts_routes.spef
foreach {corner scale} $signoff_capacitance_scale {
  set spef $results_dir/cts_routes_$corner.spef
  set fh [open $spef]
  set text [read $fh]
  close $fh
  set out [open $spef w]
  puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $out
  read_spef -corner $corner $spef
}
even_clock_ends clk $cts_buffers $cts_balance_max_slew $cts_balance_steps
detailed_placement
check_placement -verbose
foreach net [$block getNets] {
  $net clearGuides
}

# Time the stage with the flow's wire values again
read_constraints
estimate_parasitics -placement
report_timing cts
report_design_area

save_stage cts 1
