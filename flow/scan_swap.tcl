# Scan flop swap

source flow/settings.tcl
source flow/common.tcl

# Read the views and the synthesized netlist
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_corners
read_verilog $netlist
link_design $design
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
array set scan_of $scan_map
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $enable_net
}

# Rebuild each flop as its scan twin under the same name
set count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists scan_of($master_name)]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $scan_of($master_name)] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $enable_net
  incr count
}
puts "swapped $count flops to scan flops"

# Stop on any flop that has no scan twin
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_df* [$master getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] > 0} {
  error "[llength $plain] flops have no scan twin: [lrange $plain 0 9]"
}

# Put a buffer ahead of each scan output, fed by its tie until the chains are stitched
set buffer_master [$db findMaster $scan_out_buffer]
for {set index 0} {$index <= $scan_chains_core} {incr index} {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  if {$bterm eq "NULL"} {
    error "port scan_out\[$index\] is missing"
  }
  set tie_net [$bterm getNet]
  $bterm disconnect
  set out_net [odb::dbNet_create $block "scan_out_${index}_net"]
  $bterm connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  if {$tie_net ne "NULL"} {
    [$buffer findITerm A] connect $tie_net
  }
  [$buffer findITerm X] connect $out_net
}
puts "inserted [expr {$scan_chains_core + 1}] scan-out buffers"

save_stage scan_swap
