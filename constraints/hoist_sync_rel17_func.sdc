# Hoist-SYNC functional constraints, release 1.7

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 6.667 [get_ports clk]

# Register ring clock
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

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

# Samples from the decimation block
set samples [get_ports {smp_i[*] smp_q[*] smp_valid}]
set_input_delay {*}$core -max 2.7 $samples
set_input_delay {*}$core -min 0.0 $samples

# Period strobe from the radar sequencer
set_input_delay {*}$core -max 3.4 [get_ports period_strobe]
set_input_delay {*}$core -min 0.0 [get_ports period_strobe]

# Profile stream to the node DMA
set_input_delay {*}$core -max 3.4 [get_ports prof_ready]
set_input_delay {*}$core -min 0.0 [get_ports prof_ready]
set profile [get_ports {prof_valid prof_bin[*] prof_data[*]}]
set_output_delay {*}$core -max 3.4 $profile
set_output_delay {*}$core -min 0.0 $profile

# Sync word to the timing unit
set sync [get_ports {sync_valid sync_word[*]}]
set_output_delay {*}$core -max 3.75 $sync
set_output_delay {*}$core -min 0.0 $sync

# Register ring
set ring_inputs [get_ports {ring_si ring_shift ring_update}]
set_input_delay {*}$ring -max 20.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 20.0 [get_ports ring_so]
set_output_delay {*}$ring -min 0.0 [get_ports ring_so]

# Test ports, chain 8 on the ring clock
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 3.75 $core_test_inputs
set_input_delay {*}$core -min 0.0 $core_test_inputs
set_output_delay {*}$core -max 3.75 $core_test_outputs
set_output_delay {*}$core -min 0.0 $core_test_outputs
set_input_delay {*}$ring -max 3.75 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 3.75 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[8]}]

# Resets
# Both resets are asynchronous and are released through synchronizers, so their paths are
# bounded to one core period without clock latency and have no hold check.
set_max_delay 6.667 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring_rst_n also feeds the data inputs of the ring end's clear synchronizer and of the
# flags that take an update. The input delay only gives those paths a launching clock,
# and the bound above times them.
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]

# Ring crossing
# The request and acknowledge toggles, the core reset and the ring end's clear pass two-flop
# synchronizers, and the held frame and read data are stable while the toggles travel, so every
# path between the two clocks is bounded to one core period without clock latency and has no
# hold check.
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
