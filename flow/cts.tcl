# Clock tree

source flow/settings.tcl
source flow/common.tcl
open_stage place

# Give the registers of each sample bank channel a clock buffer of their own
# at the channel's east end. The tree's clusters would otherwise join
# registers of neighbouring channels, whose wires must run round the bank
# between them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm $scan_core_clock] getNet]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sample_master} {
    lappend banks [list [[$inst getBBox] yMin] $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
set channel_floor [expr {[lindex $banks 0 0] - round($sample_channel * $dbu)}]
set index 0
foreach entry $banks {
  set box [[lindex $entry 1] getBBox]
  set low $channel_floor
  set high [$box yMin]
  set east [$box xMax]
  set members {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {$y >= $low && $y <= $high && $x < $east} {
      lappend members $iterm
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] "clkbuf_channel_$index"]
  set net [odb::dbNet_create $block "clknet_channel_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm X] connect $net
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$east + round($macro_halo_x * $dbu)}] [expr {int(($low + $high) / 2 / round($row_height * $dbu)) * round($row_height * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts "channel $index: [llength $members] clock pins from y [expr {$low / $dbu}] to [expr {$high / $dbu}] um"
  set channel_floor [$box yMax]
  incr index
}
detailed_placement
global_connect

# Build the trees of clk and ring_clk within the fanout limit
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -max_skew $cts_max_skew
detailed_placement

# Read the constraints again so that port budgets follow the trees
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
report_cts

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_timing cts
report_design_area

save_stage cts 1
