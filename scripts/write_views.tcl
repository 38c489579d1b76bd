# Block views of one corner

set corner $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_corner [dict get {
    slow_1p08V_125C slow_1p08V_125C
    typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C
} $corner]

# Cells and memories
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach kind {64x64 256x16 256x48} {
    set master RM_IHPSG13_1P_${kind}_c2_bm_bist
    read_lef $sram_dir/lef/$master.lef
    read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}

# Final layout with its extracted parasitics
read_def $::env(VIEWS_DEF)
set ::clock_tree_built 1
read_sdc $views_dir/hoist_sync_model.sdc
if {[info exists ::env(VIEWS_SPEF)]} {
    read_spef $::env(VIEWS_SPEF)
} else {
    puts "views: no SPEF given, parasitics estimated from placement"
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}

# Timing model
write_timing_model -library_name hoist_sync_$corner $views_dir/hoist_sync_$corner.lib
puts "views: wrote hoist_sync_$corner.lib"

# Abstract, once
if {$corner eq "typ_1p20V_25C"} {
    set lef_file $views_dir/hoist_sync.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    # Find the notch from its TopMetal1 routing obstruction
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set notch {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "TopMetal1"} {
            set notch [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        }
    }
    if {$notch eq {}} {
        error "views: no TopMetal1 obstruction marks the notch"
    }
    lassign $notch notch_x notch_y
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]

    # Rewrite the obstructions as the L. The bloated abstract covers the whole
    # bounding box on every layer, which would shut the notch's neighbour out
    # and take TopMetal2, which belongs to the chip.
    set obstructions "  OBS\n"
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        append obstructions "    LAYER $layer ;\n"
        append obstructions [format "     RECT  0 0 %.2f %.2f ;\n" $width $notch_y]
        append obstructions [format "     RECT  0 %.2f %.2f %.2f ;\n" $notch_y $notch_x $height]
    }
    append obstructions "  END\n"
    set handle [open $lef_file]
    set text [read $handle]
    close $handle
    if {![regsub {  OBS\n.*?  END\n} $text $obstructions text]} {
        error "views: the abstract has no obstruction section to rewrite"
    }
    set handle [open $lef_file w]
    puts -nonewline $handle $text
    close $handle
    puts [format "views: wrote hoist_sync.lef, notch from (%.2f, %.2f) kept free" $notch_x $notch_y]
}
