# Hoist-SYNC layout settings

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Run
set design hoist_sync
set threads [env_or NUM_CORES 8]
set results_dir [env_or RESULTS_DIR build/pnr]
set reports_dir [env_or REPORTS_DIR $results_dir/reports]
set netlist [env_or SYNTH_NETLIST_FILES build/synth/hoist_sync.v]
set sdc_file [env_or SDC_FILE constraints/hoist_sync_func.sdc]
set shift_sdc_file [env_or SHIFT_SDC_FILE constraints/hoist_sync_shift.sdc]
file mkdir $results_dir $reports_dir
set_thread_count $threads

# Kit
set platform_dir [env_or FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set sram_dir [env_or PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram
set sample_master RM_IHPSG13_1P_64x64_c2_bm_bist
set code_master RM_IHPSG13_1P_256x16_c2_bm_bist
set profile_master RM_IHPSG13_1P_256x48_c2_bm_bist
set sram_masters [list $sample_master $code_master $profile_master]
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set lef_files [list $platform_dir/lef/sg13g2_stdcell.lef]
foreach master $sram_masters {
  lappend lef_files $sram_dir/lef/$master.lef
}
set corners {slow fast}
set liberty(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set liberty(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
  lappend liberty(slow) $sram_dir/lib/${master}_slow_1p08V_125C.lib
  lappend liberty(fast) $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
set rc_file $platform_dir/setRC.tcl
set site CoreSite
set site_width 0.48
set row_height 3.78
set track_pitch_y 0.42
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_decap_*}

# Floorplan
# The outline is solved from the area of the netlist that placement starts
# from, measured in the scan_swap database: every flop already a scan flop,
# the scan-out buffers in, nothing buffered or repaired yet. It was frozen at
# RTL freeze, and the floorplan stage fails if the netlist solves to another.
set target_utilization 0.46
set aspect_ratio 1.6
set notch_width_fraction 0.45
set notch_height_fraction 0.5
set core_margin_x [expr {21 * $site_width}]
set core_margin_y [expr {3 * $row_height}]
set frozen_die_width 2211.84
set frozen_die_height 1383.48

# Macros
# Sample banks stack in the upper arm, each over a register channel. Profile
# banks sit on the south edge with the profile port pins between them.
set sample_channel 80.0
set profile_gap 80.0
set macro_halo_x 8.0
set macro_halo_y 2.0

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pin_depth 2.0
set pin_keepout 0.3
set pin_pitch_tracks 2
set sample_pins {smp_i* smp_q* smp_valid}
set south_pins {clk rst_n period_strobe prof_*}
set east_pins {sync_*}
set west_pins {ring_* scan_* test_mode}

# Scan
set scan_map {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set scan_chains_core 8
set scan_core_clock clk
set scan_ring_clock ring_clk
set scan_band_height 40.0
set scan_out_buffer sg13g2_buf_2
# First stages of the two-flop and reset synchronizers, which must be followed
# in the chain by their own second stage.
set sync_first_stage_patterns {{*_sync.meta$*} {*_reset.stages*\[0*\]$*}}

# Power grid
set grid_rail_width 0.44
set grid_tm1_width 6.0
set grid_tm1_pitch 100.0
set grid_sram_m5_width 2.0
set grid_sram_m5_pitch 16.0
set grid_sram_m5_offset 4.0
set chip_tm2_pitch 200.0
set supply_volts 1.08
set ir_design_percent 1.5
set ir_limit_percent 3.0

# Placement
set place_density 0.60
set max_placed_utilization 0.70
# Repair keeps this share (percent) of each slew and load limit in hand,
# because routed wires come out longer than the placement estimate.
set repair_margin 20
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# Clock tree
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
# The bound is derived in the physical plan and judged by the clock report on
# the routed layout. The builder stops near its aim, and routing then adds
# 45 to 60 ps, so it aims 70 ps below the bound.
set clock_skew_bound 0.15
set cts_max_skew 0.08
set hold_margin 0.1
set setup_margin 0.0

# Routing
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set detail_route_bottom Metal2
set detail_route_top Metal5
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set antenna_iterations 3
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Final
set rcx_rules $platform_dir/rcx_patterns.rules
set gds_files [list $platform_dir/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
  lappend gds_files $sram_dir/gds/$master.gds
}
set layer_map $platform_dir/sg13g2.map
set power_activity 0.2
