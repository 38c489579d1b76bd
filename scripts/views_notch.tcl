# Neighbour in the notch

source scripts/views_kit.tcl
set lef_file [expr {[info exists ::env(VIEWS_NOTCH_LEF)] ? $::env(VIEWS_NOTCH_LEF) : "$::env(VIEWS_DIR)/hoist_sync.lef"}]
set work_dir $::env(VIEWS_NOTCH_DIR)
file mkdir $work_dir

# Read the abstract
read_lef [lindex $kit_lef 0]
read_lef [lindex $kit_lef 1]
read_lef $lef_file
set master [[ord::get_db] findMaster hoist_sync]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Find the notch corner from the Metal1 obstructions
# The L's upper arm reaches the top edge and its lower arm the right edge.
set notch_x $width
set notch_y $height
set top_edge [$master getHeight]
set right_edge [$master getWidth]
set upper_arm 0
set lower_arm 0
foreach obstruction [$master getObstructions] {
  set layer [$obstruction getTechLayer]
  if {$layer eq "NULL" || [$layer getName] ne "Metal1"} {
    continue
  }
  if {[$obstruction yMax] == $top_edge && [$obstruction xMax] < $right_edge} {
    set upper_arm [expr {max($upper_arm, [$obstruction xMax])}]
  }
  if {[$obstruction xMax] == $right_edge && [$obstruction yMax] < $top_edge} {
    set lower_arm [expr {max($lower_arm, [$obstruction yMax])}]
  }
}
if {$upper_arm > 0 && $lower_arm > 0} {
  set notch_x [expr {$upper_arm / double($dbu)}]
  set notch_y [expr {$lower_arm / double($dbu)}]
}
if {$notch_x == $width} {
  puts "views: FAIL no notch corner in the Metal1 obstructions of $lef_file"
  exit 1
}
puts "views: block $width x $height um, notch from ($notch_x, $notch_y)"

# Collect the pins on the notch's vertical edge
set edge_pins {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMax] == round($notch_x * $dbu) && [$box yMin] >= round($notch_y * $dbu)} {
        lappend edge_pins [list [$mterm getName] [$box yMin] [$box yMax]]
      }
    }
  }
}
puts "views: [llength $edge_pins] pins on the notch edge"

# Write a stand-in neighbour that fills the notch less a gap
# Its pins face the block's at the same heights, so each net has to cross the gap.
set gap 20.0
set neighbour_width [expr {$width - $notch_x - 2 * $gap}]
set neighbour_height [expr {$height - $notch_y - 2 * $gap}]
set handle [open $work_dir/neighbour.lef w]
puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
puts $handle "MACRO neighbour\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $neighbour_width BY $neighbour_height ;"
set index 0
foreach pin $edge_pins {
  lassign $pin name low high
  set y0 [expr {($low / double($dbu)) - $notch_y - $gap}]
  set y1 [expr {($high / double($dbu)) - $notch_y - $gap}]
  puts $handle "  PIN p$index\n    DIRECTION OUTPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER Metal3 ;"
  puts $handle "        RECT 0 $y0 2 $y1 ;\n    END\n  END p$index"
  incr index
}
puts $handle "  OBS\n    LAYER Metal1 ;\n      RECT 2 0 $neighbour_width $neighbour_height ;"
puts $handle "    LAYER Metal2 ;\n      RECT 2 0 $neighbour_width $neighbour_height ;"
puts $handle "    LAYER Metal3 ;\n      RECT 2 0 $neighbour_width $neighbour_height ;\n  END\nEND neighbour\nEND LIBRARY"
close $handle
read_lef $work_dir/neighbour.lef

# Write the top netlist, one net per notch pin
# Bus pins of the abstract are bits of one port, so each port takes a concatenation.
set handle [open $work_dir/top.v w]
puts $handle "module notch_top ();"
set neighbour_ports {}
set index 0
foreach pin $edge_pins {
  set name [lindex $pin 0]
  puts $handle "  wire n$index;"
  lappend neighbour_ports "    .p$index (n$index)"
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> port bit]} {
    set bits($port,$bit) n$index
    set widths($port) [expr {max([info exists widths($port)] ? $widths($port) : 0, $bit + 1)}]
  } else {
    set widths($name) 0
    set bits($name,0) n$index
  }
  incr index
}
set block_ports {}
foreach port [lsort [array names widths]] {
  if {$widths($port) == 0} {
    lappend block_ports "    .$port ($bits($port,0))"
    continue
  }
  set members {}
  for {set bit [expr {$widths($port) - 1}]} {$bit >= 0} {incr bit -1} {
    lappend members [expr {[info exists bits($port,$bit)] ? $bits($port,$bit) : "1'bz"}]
  }
  lappend block_ports "    .$port (\{[join $members {, }]\})"
}
puts $handle "  hoist_sync u_block (\n[join $block_ports ",\n"]\n  );"
puts $handle "  neighbour u_neighbour (\n[join $neighbour_ports ",\n"]\n  );\nendmodule"
close $handle
read_verilog $work_dir/top.v
link_design notch_top

# Place the block and the neighbour
set margin 20.0
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] -site CoreSite
make_tracks
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0
set block [ord::get_db_block]
set block_inst [$block findInst u_block]
set origin_x [expr {[[$block_inst getBBox] xMin] / double($dbu)}]
set origin_y [expr {[[$block_inst getBBox] yMin] / double($dbu)}]
set neighbour_x [expr {$origin_x + $notch_x + $gap}]
set neighbour_y [expr {$origin_y + $notch_y + $gap}]

# Try the placer's own command, which takes the block as its bounding box
if {[catch {place_macro -macro_name u_neighbour -location [list $neighbour_x $neighbour_y] -orientation R0} message]} {
  puts "views: place_macro refused the neighbour in the notch: $message"
} else {
  puts "views: place_macro placed the neighbour in the notch"
}

# Place the neighbour directly
set neighbour [$block findInst u_neighbour]
$neighbour setOrient R0
$neighbour setLocation [expr {round($neighbour_x * $dbu)}] [expr {round($neighbour_y * $dbu)}]
$neighbour setPlacementStatus FIRM
check_placement -verbose
puts "views: neighbour at ($neighbour_x, $neighbour_y) um, placement legal"

# Route every net across the gap
set_routing_layers -signal Metal2-Metal5
if {[catch {global_route} message] || [catch {detailed_route -output_drc $work_dir/route_drc.rpt -verbose 0} message]} {
  puts "views: FAIL routing stopped: $message"
  exit 1
}
write_def $work_dir/notch.def

# Every net must be routed, without violations, and stay in the notch or the block's pins
set failures 0
set notch_left [expr {round(($origin_x + $notch_x) * $dbu)}]
set notch_bottom [expr {round(($origin_y + $notch_y) * $dbu)}]
set pin_boxes {}
set edge_names [lmap pin $edge_pins {lindex $pin 0}]
foreach iterm [$block_inst getITerms] {
  if {[lsearch -exact $edge_names [[$iterm getMTerm] getName]] < 0} {
    continue
  }
  set box [$iterm getBBox]
  lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set routed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "views: FAIL net [$net getName] is not routed"
    incr failures
    continue
  }
  incr routed
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set outside 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      set inside [expr {$x >= $notch_left && $y >= $notch_bottom}]
      foreach box $pin_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set inside 1
        }
      }
      if {!$inside} {
        set outside 1
      }
    }
  }
  if {$outside} {
    puts "views: FAIL net [$net getName] runs outside the notch"
    incr failures
  }
}
set violations 0
if {[file exists $work_dir/route_drc.rpt]} {
  set handle [open $work_dir/route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
if {$violations > 0} {
  puts "views: FAIL $violations routing violations in $work_dir/route_drc.rpt"
  incr failures
}
if {$routed != [llength $edge_pins]} {
  puts "views: FAIL $routed nets routed of [llength $edge_pins]"
  incr failures
}
if {$failures > 0} {
  puts "views: FAIL $failures failures"
  exit 1
}
puts "views: $routed nets routed from the neighbour to the block's notch pins, no violation, none outside the notch and the pins"
