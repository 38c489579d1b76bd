# Hoist-SYNC release 1.5 limits: the 150 MHz speed grade, from the specification's targets
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                        # ceiling: twice the planned 32,000 cells

[limits]
ir_drop_pct = 3                      # per rail, the chip's budget

[routing]
top_layer = "Metal5"                 # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"       # TopMetal2 belongs to the chip

[timing]
max_delay_ns = 6.667                 # crossings and asynchronous inputs, one core period

# Clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.667                    # 150 MHz
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

# Clocks, scan shift mode
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

# Clock ports
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "sg13g2_buf_8"

# Port budgets keep their absolute values of the 133 MHz grade, since the
# neighbors' timing does not scale with this block's clock

# Samples from the decimation block
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 2.7]

# Period strobe from the radar sequencer
[[timing.port]]
name = ["period_strobe"]
modes = ["func"]
input_ns = [0.0, 3.4]

# Profile stream to the node DMA
[[timing.port]]
name = ["prof_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
load_ff = 10

# Sync word to the timing unit, far side of the die
[[timing.port]]
name = ["sync_*"]
modes = ["func"]
output_ns = [0.0, 3.75]
load_ff = 20

# Register ring, on its own clock
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
load_ff = 10

# Scan ports in functional mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

# Every port in scan shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads of all other ports
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10

# Throughput: cycles of one period's correlation sweep, from the workload run
[[goal]]
figure = "bench_sweep_cycles"
max = 1056

# Throughput at the chosen lag parallelism: 32 x ceil(256/P) + 32 cycles
[[goal]]
figure = "sweep_margin_cycles"
value = "32 * bench_lag_groups + 32 - bench_sweep_cycles"
min = 0

# Sync update: last accumulator update to new NCO and delay words
[[goal]]
figure = "bench_sync_update_cycles"
max = 250

# Workload power at 150 MHz: no more than release 1.3 drew at 133 MHz
[[goal]]
figure = "power_mw"
max = 32.35

# Outline, fixed at RTL freeze: the L's bounding box at 46% starting
# utilization, counting the scan-inserted netlist and the seven SRAMs
[[goal]]
figure = "die_area_um2"
min = 3050000
max = 3130000
