# Spare cells and revision ties

source flow/settings.tcl
source flow/common.tcl
# A later full-layer release names its own settings
if {[info exists ::env(RELEASE_SETTINGS)]} {
  source $::env(RELEASE_SETTINGS)
} else {
  source rel12/settings.tcl
}

# Open the stitched database of the stages before the spares
read_corners
read_db $::env(SPARES_START_DIR)/scan_stitch.odb
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_dir $results_dir/spares
file mkdir $spare_dir

# Write the placed registers' centres
set registers [open $spare_dir/registers.txt w]
set register_count 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $spare_register_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set box [$inst getBBox]
  puts $registers [format "%.3f %.3f" [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  incr register_count
}
close $registers
puts "placed registers: $register_count"

# Find the group anchors
set planner [exec python3 scripts/spare_sites.py --registers $spare_dir/registers.txt \
  --radius $spare_plan_radius --out $spare_dir/anchors.txt 2> $spare_dir/sites.log]
puts $planner
set anchors {}
set anchor_file [open $spare_dir/anchors.txt r]
while {[gets $anchor_file line] >= 0} {
  lappend anchors $line
}
close $anchor_file

# Cells of one group, in placement order
set group_masters {}
foreach {master count} $spare_kinds {
  for {set index 1} {$index <= $count} {incr index} {
    lappend group_masters $master $index
  }
}

set core [$block getCoreArea]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set block_width [expr {round($spare_block_width * $dbu / $site_step) * $site_step}]

# Index the rows by height, each with its pieces and orientation
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_pieces([$box yMin]) [list [$box xMin] [$box xMax]]
  set row_orient([$box yMin]) [$row getOrient]
}

# Tell whether a box lies in one piece of a row and clear of the boxes already taken
set taken {}
proc box_is_free {x y width} {
  global row_pieces taken row_step
  if {![info exists row_pieces($y)]} {
    return 0
  }
  set inside 0
  foreach piece $row_pieces($y) {
    if {$x >= [lindex $piece 0] && $x + $width <= [lindex $piece 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach box $taken {
    lassign $box left bottom right top
    if {$x < $right && $left < $x + $width && $y < $top && $bottom < $y + $row_step} {
      return 0
    }
  }
  return 1
}

# Lay cells out in rows of the given width, as offsets from the block's corner
proc block_layout {cells width} {
  global row_step
  set layout {}
  set x 0
  set row 0
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$x + $cell_width > $width} {
      set x 0
      incr row
    }
    lappend layout [list $inst $x [expr {$row * $row_step}]]
    set x [expr {$x + $cell_width}]
  }
  return $layout
}

# Put a block of cells on legal sites nearest to a point, and hold it there
proc place_block {cells width center_x center_y} {
  global core row_step site_step row_orient taken
  set layout [block_layout $cells $width]
  set rows [expr {[lindex $layout end 2] / $row_step + 1}]
  set base_x [expr {round(($center_x - $width / 2.0 - [$core xMin]) / $site_step) * $site_step + [$core xMin]}]
  set base_y [expr {round(($center_y - $rows * $row_step / 2.0 - [$core yMin]) / $row_step) * $row_step + [$core yMin]}]
  for {set ring 0} {$ring <= 40} {incr ring} {
    for {set step_y -$ring} {$step_y <= $ring} {incr step_y} {
      for {set step_x -$ring} {$step_x <= $ring} {incr step_x} {
        if {max(abs($step_x), abs($step_y)) != $ring} {
          continue
        }
        set origin_x [expr {$base_x + $step_x * 10 * $site_step}]
        set origin_y [expr {$base_y + $step_y * $row_step}]
        set free 1
        foreach cell $layout {
          lassign $cell inst offset_x offset_y
          if {![box_is_free [expr {$origin_x + $offset_x}] [expr {$origin_y + $offset_y}] [[$inst getMaster] getWidth]]} {
            set free 0
            break
          }
        }
        if {!$free} {
          continue
        }
        foreach cell $layout {
          lassign $cell inst offset_x offset_y
          set x [expr {$origin_x + $offset_x}]
          set y [expr {$origin_y + $offset_y}]
          $inst setOrient $row_orient($y)
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          lappend taken [list $x $y [expr {$x + [[$inst getMaster] getWidth]}] [expr {$y + $row_step}]]
        }
        return [expr {abs($step_x) * 10 * $site_step + abs($step_y) * $row_step}]
      }
    }
  }
  error "no free place for the block of [llength $cells] cells near ($center_x, $center_y)"
}

# Build each group
set group 0
set spare_area 0.0
set largest_shift 0
foreach anchor $anchors {
  incr group
  set tag [format "%sg%02d" $spare_prefix $group]
  lassign $anchor anchor_x anchor_y

  # Create the gates and collect their inputs
  set low_inputs {}
  set high_inputs {}
  set group_cells {}
  foreach {master_name index} $group_masters {
    set master [$db findMaster $master_name]
    set kind [string map {sg13g2_ ""} $master_name]
    set inst [odb::dbInst_create $block $master ${tag}_${kind}_$index]
    lappend group_cells $inst
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[lsearch -exact $spare_high_pins [[$iterm getMTerm] getName]] >= 0} {
        lappend high_inputs $iterm
      } else {
        lappend low_inputs $iterm
      }
    }
  }

  # Tie the inputs, at most spare_tie_fanout on a tie
  foreach {inputs tie_master pin suffix} [list $low_inputs $spare_tie_low L_LO lo $high_inputs $spare_tie_high L_HI hi] {
    set count 0
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
      incr count
      set kind [string map {sg13g2_ ""} $tie_master]
      set master [$db findMaster $tie_master]
      set tie [odb::dbInst_create $block $master ${tag}_${kind}_$count]
      lappend group_cells $tie
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      set net [odb::dbNet_create $block ${tag}_${suffix}_$count]
      [$tie findITerm $pin] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
    }
  }

  # Place the group as one block at its anchor and hold every cell there
  # Gates and ties are dont_touch. The flop is left free for the tree builder,
  # which stops on a dont_touch flop; it survives because its clock is a tie
  # net that no tree reaches and its output has no net for repair to follow.
  set shift [place_block $group_cells $block_width [expr {$anchor_x * $dbu}] [expr {$anchor_y * $dbu}]]
  set largest_shift [expr {max($largest_shift, $shift)}]
  foreach inst $group_cells {
    if {[[$inst getMaster] getName] ni $spare_register_masters} {
      $inst setDoNotTouch 1
    }
  }
}
puts [format "spare groups placed, the farthest %.1f um from its anchor" [expr {double($largest_shift) / $dbu}]]

# Put the two ties of each revision bit side by side, and keep other wires off the unused one
set tech [ord::get_db_tech]
set revision_cells 0
foreach hi_inst [$block getInsts] {
  if {![string match $revision_pattern [$hi_inst getName]] || ![string match *u_tie_hi [$hi_inst getName]]} {
    continue
  }
  set lo_inst [$block findInst [string map {u_tie_hi u_tie_lo} [$hi_inst getName]]]
  if {$lo_inst eq "NULL"} {
    error "revision bit [$hi_inst getName] has no tie-low cell"
  }
  set used {}
  set unused {}
  foreach inst [list $hi_inst $lo_inst] {
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      lappend used $inst
      $net setDoNotTouch 1
    } else {
      lappend unused $inst
    }
  }
  if {[llength $used] != 1} {
    error "revision bit [$hi_inst getName] has [llength $used] used tie cells, not one"
  }
  set box [[lindex $used 0] getBBox]
  place_block [list [lindex $used 0] [lindex $unused 0]] [expr {2 * [[[lindex $used 0] getMaster] getWidth]}] \
    [$box xCenter] [$box yCenter]
  set box [[lindex $unused 0] getBBox]
  odb::dbObstruction_create $block [$tech findLayer Metal2] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  foreach inst [list $hi_inst $lo_inst] {
    $inst setDoNotTouch 1
    incr revision_cells
  }
}
if {$revision_cells != 16} {
  error "found $revision_cells revision tie cells, not 16"
}

# Join the new cells to the supply
global_connect

# Report the spares and the utilization they add
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match *TAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set floorplan_report [open $::env(SPARES_START_DIR)/reports/floorplan.rpt r]
regexp -line {^core area of the L \(um2\) +([0-9.]+)} [read $floorplan_report] -> core_area
close $floorplan_report
set report [open $reports_dir/spares.rpt w]
foreach {label value} [list \
  "registers" $register_count "groups" $group \
  "cells a group" [expr {[llength $group_masters] / 2}] \
  "spare area (um2)" [format %.1f $spare_area] \
  "share of standard cells" [format %.4f [expr {$spare_area / ($cell_area - $spare_area)}]] \
  "utilization of the L before spares" [format %.4f [expr {($cell_area - $spare_area + $macro_area) / $core_area}]] \
  "utilization of the L with spares" [format %.4f [expr {($cell_area + $macro_area) / $core_area}]] \
  "utilization of the rows with spares" [format %.4f [expr {$cell_area / $row_area}]] \
  "revision tie cells" $revision_cells \
  "plan" $planner] {
  puts $report [format "%-36s %s" $label $value]
  puts [format "%-36s %s" $label $value]
}
close $report

save_stage scan_stitch 1
