# Hoist-SYNC synthesis

# Arguments: output folder, lag parallelism, threads, then the RTL files in order
lassign $argv out_dir lags threads
set rtl_files [lrange $argv 3 end]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_kinds {64x64 256x16 256x48}
file mkdir $out_dir

# Libraries at the slow corner, macros last
# The cells come from the platform, as layout and sign-off read them. The SRAMs come from the
# kit, because the platform's copies give the read data pins a maximum capacitance near zero.
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach kind $sram_kinds {
    read_liberty $sram_dir/lib/RM_IHPSG13_1P_${kind}_c2_bm_bist_slow_1p08V_125C.lib
}

# Layout views, for wire loads and macro sizes
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach kind $sram_kinds {
    read_lef $sram_dir/lef/RM_IHPSG13_1P_${kind}_c2_bm_bist.lef
}

# Barred cells
# Scan flops are swapped in by layout, and delay cells are left to hold repair. Latches,
# three-state drivers, the bus holder and the latch clock gate have no place in this block.
# The two-drive reset flop is barred as the platform bars it.
set_dont_use {
    sg13g2_sdf* sg13g2_dlygate4sd* sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2
}

# Registers as written
# Keep every register under its own name and polarity, so that the sign-off RTL comparison
# and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}

# Design and constraints
read_rtl -top hoist_sync -parameter LAGS=$lags {*}$rtl_files
set sdc_file constraints/hoist_sync_func.sdc
if {[info exists ::env(SYNTH_SDC)]} {
    set sdc_file $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc_file

# Build
set_thread_count $threads
synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv

# Netlist and equivalence reference
write_netlist $out_dir/hoist_sync.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
