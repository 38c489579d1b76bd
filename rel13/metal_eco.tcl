# Metal-only patch of release 1.3

source flow/settings.tcl
source flow/common.tcl
source rel12/settings.tcl
source rel13/settings.tcl
source tools/metal_patch.tcl

# Open the final database of release 1.2
read_db $::env(METAL_ECO_START_DIR)/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $reports_dir/metal_eco.rpt w]

proc note {text} {
  puts $text
  puts $::report $text
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc find_one {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "$pattern matches [llength $found] instances, not one"
  }
  return [lindex $found 0]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_register {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc group_distance {insts inst} {
  set total 0.0
  foreach member $insts {
    set total [expr {$total + [distance $member $inst]}]
  }
  return [expr {$total / [llength $insts]}]
}

proc distance {inst_a inst_b} {
  lassign [centre_of $inst_a] xa ya
  lassign [centre_of $inst_b] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# Nets whose connections change, each marked as one that loses a pin (routed
# anew) or one that only gains pins (its wiring kept, a branch added)
set changed [dict create]
proc mark_changed {net how} {
  set name [$net getName]
  if {![dict exists $::changed $name] || $how eq "loses"} {
    dict set ::changed $name $how
  }
}

# Spare gates, ties and tie nets are dont_touch: lift it for an edit and set it again
proc untouched {objects script} {
  set held [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  uplevel 1 $script
  foreach object $objects keep $held {
    $object setDoNotTouch $keep
  }
}

set new_pins [dict create]
proc move_iterm {iterm net} {
  dict lappend ::new_pins [$net getName] $iterm
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    untouched [list [$iterm getInst] $net] {
      $iterm connect $net
    }
  } else {
    untouched [list [$iterm getInst] $net $old] {
      $iterm disconnect
      $iterm connect $net
    }
    mark_changed $old loses
  }
  mark_changed $net gains
}

# Find the limit register bits and the comparison net
set nets [dict create]
# A register that resets to 1 is built as one that resets to 0 and holds the
# complement, which synthesis marks in its name.
for {set bit 0} {$bit < 5} {incr bit} {
  set inst [find_one [format $patch_limit_register $bit]]
  set role [expr {[string match *_PP1P_ [plain_name $inst]] ? "limit${bit}_n" : "limit$bit"}]
  dict set nets $role [[$inst findITerm Q] getNet]
  note "limit bit $bit: [plain_name $inst], Q net [[[$inst findITerm Q] getNet] getName] as $role"
}
set register [find_one $patch_register]
set frontier [list [[$register findITerm D] getNet]]
set seen [dict create]
set readers {}
for {set depth 0} {$depth < $patch_cone_depth} {incr depth} {
  set next {}
  foreach net $frontier {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [is_register [$driver getInst]]} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$iterm getNet] eq [dict get $nets limit4]} {
        lappend readers $inst
      }
      lappend next [$iterm getNet]
    }
  }
  set frontier $next
}
if {[llength $readers] != 1} {
  error "the tracking register's cone holds [llength $readers] readers of limit bit 4, not one"
}
set compare [[output_of [lindex $readers 0]] getNet]
dict set nets compare $compare
set cut_loads {}
foreach iterm [$compare getITerms] {
  if {[$iterm isInputSignal]} {
    lappend cut_loads $iterm
  }
}
set cut_inst [[lindex $cut_loads 0] getInst]
note "comparison: net [$compare getName], driven by [[lindex $readers 0] getName] ([[[lindex $readers 0] getMaster] getName]), loads [llength $cut_loads]"
foreach iterm $cut_loads {
  note "  load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Find the free spare gates of every group
# A spare is free when its output drives nothing and every input is on a tie of its group.
proc is_free {inst group} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {$net eq "NULL"} {
      return 0
    } else {
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![string match ${::spare_prefix}g${group}_tie* [[$driver getInst] getName]]} {
        return 0
      }
    }
  }
  return 1
}

set groups [dict create]
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}g(\\d+)_" [$inst getName]] || [string match *_tie* [$inst getName]]} {
    continue
  }
  regexp "^${spare_prefix}g(\\d+)_" [$inst getName] -> group
  dict lappend groups $group $inst
  if {[is_free $inst $group]} {
    dict lappend free $group $inst
  }
}
set wanted 0
foreach {kind count} $spare_kinds {
  incr wanted $count
}
set complete {}
foreach group [dict keys $groups] {
  if {[dict exists $free $group] && [llength [dict get $free $group]] == $wanted} {
    lappend complete [list $group [group_distance [dict get $groups $group] $cut_inst]]
  }
}
set complete [lsort -real -index 1 $complete]
note "complete groups: [llength $complete] of [dict size $groups]"

# Map the patch onto spare gates of the nearest complete groups
set used {}
foreach {role kind pins output} $patch_gates {
  set spare NULL
  foreach entry $complete {
    lassign $entry group
    set candidates {}
    foreach inst [dict get $free $group] {
      if {[[$inst getMaster] getName] eq $kind && [lsearch $used $inst] < 0} {
        lappend candidates [list $inst [distance $inst $cut_inst]]
      }
    }
    if {[llength $candidates] > 0} {
      set spare [lindex [lsort -real -index 1 $candidates] 0 0]
      break
    }
  }
  if {$spare eq "NULL"} {
    error "no complete group has a free $kind for $role"
  }
  lappend used $spare
  if {![dict exists $nets $output]} {
    dict set nets $output [odb::dbNet_create $block $output]
  }
  foreach {pin name} $pins {
    if {[string match limit* $name] && ![dict exists $nets $name]} {
      error "no register gives $name for $role"
    }
    if {![dict exists $nets $name]} {
      dict set nets $name [odb::dbNet_create $block $name]
    }
    move_iterm [$spare findITerm $pin] [dict get $nets $name]
  }
  move_iterm [output_of $spare] [dict get $nets $output]
  note [format "spare %-28s %-16s as %-14s %6.1f um from %s" [$spare getName] $kind $role \
    [distance $spare $cut_inst] [$cut_inst getName]]
}

# Move the comparison's loads to the gated comparison
foreach iterm $cut_loads {
  move_iterm $iterm [dict get $nets $patch_cut_net]
}

# Set the revision byte by moving each bit's net to the tie of its new value
set revision_prefix [string trimright $revision_pattern *]
set revision_moves {}
for {set bit 0} {$bit < 8} {incr bit} {
  set high_pin [[find_one "${revision_prefix}\\\[$bit\\\].u_tie_hi"] findITerm L_HI]
  set low_pin [[find_one "${revision_prefix}\\\[$bit\\\].u_tie_lo"] findITerm L_LO]
  set want_high [expr {($revision_value >> $bit) & 1}]
  set on_low [expr {[llength [[$low_pin getNet] getITerms]] > 1}]
  if {$want_high != $on_low} {
    continue
  }
  if {$on_low} {
    set from $low_pin
    set to $high_pin
  } else {
    set from $high_pin
    set to $low_pin
  }
  set bit_net [$from getNet]
  set open_net [$to getNet]
  untouched [list [$from getInst] [$to getInst] $bit_net $open_net] {
    $from disconnect
    $to disconnect
    $to connect $bit_net
    $from connect $open_net
  }
  mark_changed $bit_net loses
  if {$open_net ne "NULL"} {
    mark_changed $open_net loses
  }
  lappend revision_moves [$from getInst] [$to getInst]
  note "revision bit $bit: net [$bit_net getName] moved to [[$to getInst] getName]"
}

# Keep Metal2 clear over the tie that a bit has left, and free the one it joined
set metal2 [[ord::get_db_tech] findLayer Metal2]
foreach {unused used} $revision_moves {
  set used_box [$used getBBox]
  set moved 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $metal2 && [$box xMin] == [$used_box xMin] && [$box yMin] == [$used_box yMin]
        && [$box xMax] == [$used_box xMax] && [$box yMax] == [$used_box yMax]} {
      odb::dbObstruction_destroy $obstruction
      incr moved
    }
  }
  if {$moved != 1} {
    error "[$used getName] had $moved Metal2 keep-outs, not one"
  }
  set box [$unused getBBox]
  odb::dbObstruction_create $block $metal2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  note "revision keep-out moved from [$used getName] to [$unused getName]"
}

# Save the patched connections, with the wiring of release 1.2
write_db $results_dir/patch.odb
write_def $results_dir/patch.def

# List the changed nets
set fh [open $results_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $fh "$name [dict get $changed $name]"
  note "changed net $name: [dict get $changed $name] pins, [llength [[$block findNet $name] getITerms]] pins now"
}
close $fh

# Record the wiring of a net as a sorted list of shapes
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
proc wiring_of {net} {
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $found
  }
  $::shapes begin $wire
  while {[$::shapes next $::shape]} {
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via eq "NULL"} {
        set via [$::shape getVia]
      }
      lappend found [list [$via getName] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]]
    } else {
      lappend found [list [[$::shape getTechLayer] getName] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]]
    }
  }
  return [lsort $found]
}

# Join the new pins of a routed net that only gains pins by a branch from its
# driver: the net keeps its wiring whole, and the branch reaches diffusion
# without the net's upper layers, so it needs no antenna diode.
set branches [dict create]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {[dict get $changed $name] ne "gains" || [$net getWire] eq "NULL"} {
    continue
  }
  set branch [odb::dbNet_create $block eco13_branch[dict size $branches]]
  set driver [driver_of $net]
  set pins [concat [list $driver] [dict get $new_pins $name]]
  untouched [concat [list $net] [lmap iterm $pins {$iterm getInst}]] {
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $branch
    }
  }
  dict set branches [$branch getName] $name
  dict set changed $name tapped
  note "branch [$branch getName] of $name from [[$driver getInst] getName]/[[$driver getMTerm] getName] to [llength [dict get $new_pins $name]] new pins"
}
set fh [open $results_dir/branches.txt w]
dict for {branch name} $branches {
  puts $fh "$branch $name"
}
close $fh

# Hold every other net: its wiring becomes special wiring, which the router
# neither moves nor routes again. Nets that lose a pin are routed anew, and
# nets that gain a pin keep their wiring, which is held too.
# A net with a non-default rule (the clock tree's) keeps its wider spacing as a
# halo round its held shapes, since special wiring has the layer's own spacing.
set halo [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {[$net isSpecial] || $rule eq "NULL"} {
    continue
  }
  foreach layer_rule [$rule getLayerRules] {
    set layer [$layer_rule getLayer]
    set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
    if {$extra > 0} {
      dict set halo [$net getName],[$layer getName] $extra
    }
  }
}
note "nets with a spacing halo: [llength [lsort -unique [lmap key [dict keys $halo] {lindex [split $key ,] 0}]]]"

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  set how [expr {[dict exists $changed [$net getName]] ? [dict get $changed [$net getName]] : "held"}]
  if {$wire eq "NULL"} {
    continue
  }
  if {$how eq "loses"} {
    odb::dbWire_destroy $wire
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      set layer [$shape getTechLayer]
      set grow [expr {[dict exists $halo [$net getName],[$layer getName]] ? [dict get $halo [$net getName],[$layer getName]] : 0}]
      odb::dbSBox_create $special $layer [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
        [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
note "held nets: $held"

# Route the changed nets in the patch layers
set patch_layers {}
set inside 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getName] eq $patch_bottom_layer} {
    set inside 1
  }
  if {$inside && [$layer getType] eq "ROUTING"} {
    lappend patch_layers [$layer getName]
  }
  if {[$layer getName] eq $patch_top_layer} {
    break
  }
}

# The routers' top layer stays at that of release 1.2, and the routed nets
# are held to the patch layers by net.
set_routing_layers -signal $signal_layers -clock $clock_layers
set routed [concat [lmap name [dict keys $changed] {expr {[dict get $changed $name] eq "tapped" ? [continue] : $name}}] \
  [dict keys $branches]]
hold_net_layers [lmap name $routed {get_nets $name}] $patch_bottom_layer $patch_top_layer
global_route -verbose
detailed_route -bottom_routing_layer $detail_route_bottom -top_routing_layer $detail_route_top \
  -output_drc $reports_dir/patch_drc.rpt -verbose 1

# Repair antennas of the routed nets with jumpers alone
# The held nets are left out: their special wiring, with the halo, is no view
# of their real wire.
proc routed_antennas {} {
  set count 0
  foreach name $::routed {
    incr count [check_antennas -net $name]
  }
  return $count
}

set round 0
while {[set antennas [routed_antennas]] > 0 && $round < $antenna_iterations} {
  repair_antennas_by_jumpers $antenna_margin
  detailed_route -bottom_routing_layer $detail_route_bottom -top_routing_layer $detail_route_top \
    -output_drc $reports_dir/patch_drc.rpt -verbose 1
  incr round
}
note "antenna violations on the routed nets: $antennas, after $round rounds of jumpers"

# Check the new wiring: patch layers only, and the old wiring of each net that gained a pin kept whole
set faults 0
set allowed [concat Metal1 $patch_layers]
foreach name [lsort $routed] {
  set now [wiring_of [$block findNet $name]]
  set added 0
  foreach item $now {
    set layer [lindex $item 0]
    set ok [expr {$layer in $allowed}]
    if {[regexp {^Via(\d)} $layer -> cut]} {
      set ok [expr {"Metal[expr {$cut + 1}]" in $allowed}]
    }
    if {!$ok} {
      note "FAULT: $name has new wiring on $layer"
      incr faults
    }
  }
  set how [expr {[dict exists $branches $name] ? "branch of [dict get $branches $name]" : [dict get $changed $name]}]
  note [format "routed %-28s %3d shapes (%s)" $name [llength $now] $how]
}

# Count the router's violations on the routed nets
# A branch overlaps its own net's held wire at the driver's pin. That is a
# joint of one net, which the router, seeing two nets, calls a short.
set fh [open $reports_dir/patch_drc.rpt]
set violations 0
set joints 0
set kind ""
while {[gets $fh line] >= 0} {
  regexp {violation type: (.*)} $line -> kind
  if {![regexp {srcs: (.*)} $line -> sources]} {
    continue
  }
  set names [lmap source [split [string trim $sources] " "] {
    expr {[regexp {^net:(.*)$} $source -> name] ? $name : "other:$source"}
  }]
  set routed_names [lmap name $names {expr {$name in $routed ? $name : [continue]}}]
  if {[llength $routed_names] == 0} {
    continue
  }
  if {$kind eq "Short" && [llength $names] == 2 && [lindex $routed_names 0] in [dict keys $branches]
      && [dict get $branches [lindex $routed_names 0]] in $names} {
    incr joints
    continue
  }
  note "FAULT: router violation ($kind) on $names"
  incr violations
}
close $fh
note "router violations on the routed nets: $violations, branch joints at driver pins: $joints"
close $report
if {$faults > 0 || $violations > 0 || $antennas > 0} {
  error "metal patch failed: $faults wiring faults, $violations violations, $antennas antenna violations"
}

# Write the patched design without the held wiring, for the splice
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
  }
}
write_def $results_dir/patch_route.def
puts "stage metal_eco saved"
