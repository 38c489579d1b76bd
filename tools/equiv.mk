# Equivalence with the RTL

EQUIV_INPUTS := tools/equiv.sh tools/equiv.mk scripts/strip_outputs.py
EQUIV_THREADS ?= 8

# Arguments: work folder, netlist, 1 where scan chains are stitched
equiv_command = tools/equiv.sh $(1) $(2) $(SYNTH_DIR)/stages $(3) $(LAGS) $(EQUIV_THREADS) $(RTL_FILES)
