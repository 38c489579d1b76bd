# Four-state simulation

SIM_INPUTS := tools/sim.mk
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS := $(foreach kind,$(SRAM_KINDS),$(SRAM_VERILOG)/RM_IHPSG13_1P_$(kind)_c2_bm_bist.v) \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(wildcard tb/models/*.v)

# Clock period of the runs, the release's own
SIM_PERIOD ?= 7.5

# Compile and run one testbench run; the argument is its plusargs
sim4_command = $(SIM_TOOL) sim -DFUNCTIONAL --top $(BENCH_TOP) $(BENCH_FILES) $(RTL_FILES) $(SIM_MODELS) \
	$(1) +period_ns=$(SIM_PERIOD)
