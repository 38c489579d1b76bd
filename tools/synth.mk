# Synthesis

SYNTH_THREADS ?= 8
SYNTH_INPUTS := tools/synth.tcl tools/synth.mk

# Run the script, keeping its log beside the netlist
SYNTH_SDC ?= $(FUNC_SDC)
SYNTH_COMMAND = SYNTH_SDC=$(SYNTH_SDC) $(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) $(LAGS) $(SYNTH_THREADS) $(RTL_FILES) \
	> $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }; \
	grep -E '^(Warning|ERROR|Note: \[FLOW-04[0-2]\])' $(SYNTH_DIR)/synth.log || true
