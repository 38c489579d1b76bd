# Hoist-SYNC scan shift constraints, release 1.5

source /opt/signoff/sdc.tcl

# Clocks
# Both clocks come from the tester in step during shift, so paths between them are timed
# as synchronous.
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# Test inputs
# Hold scan enable and test mode high, so that every flop shifts and the reset ports reach
# the flops directly around their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Margins
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.010 [get_ports {prof_valid prof_bin[*] prof_data[*] ring_so scan_out[*]}]
set_load 0.020 [get_ports {sync_valid sync_word[*]}]
set_max_fanout 8 [current_design]

# Budgets count from the mean clock arrival at the registers
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Core side ports and chains 0 to 7
set core_inputs [get_ports {smp_i[*] smp_q[*] smp_valid period_strobe prof_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {prof_valid prof_bin[*] prof_data[*] sync_valid sync_word[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Ring side ports and chain 8
set ring_inputs [get_ports {ring_si ring_shift ring_update scan_in[8]}]
set ring_outputs [get_ports {ring_so scan_out[8]}]
set_input_delay {*}$ring -max 10.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 10.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Resets
# Both resets are asynchronous, as in the functional mode, so their paths are bounded to one
# core period without clock latency and have no hold check.
set_max_delay 6.667 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
