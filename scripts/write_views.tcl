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
    write_abstract_lef -bloat_occupied_layers $views_dir/hoist_sync.lef
    puts "views: wrote hoist_sync.lef"
}
