# Layout tool runs of release 1.4

R14_THREADS ?= 8

# Run one stage script in laypnr. Arguments: script, results folder, stage name.
# The stages share release 1.2's scripts, which read release 1.4's settings, and
# the constraints with the data slew limit.
r14_run = mkdir -p $(2)/logs; start=$$(date +%s); \
	RESULTS_DIR=$(2) SYNTH_NETLIST_FILES=$(R14_NETLIST) SDC_FILE=$(R14_FUNC_SDC) SHIFT_SDC_FILE=$(PNR_SHIFT_SDC) \
	NUM_CORES=$(R14_THREADS) FLOORPLAN_START_DEF=$(PNR_DIR)/floorplan.def SPARES_START_DIR=$(R14_PRE_DIR) \
	CLOCK_ECO_START_DIR=$(R14_ROUTE_DIR) RELEASE_SETTINGS=rel14/settings.tcl \
	$(PNR_TOOL) -threads $(R14_THREADS) -no_init -no_splash -exit $(1) \
	> $(2)/logs/$(3).log 2>&1 || { tail -30 $(2)/logs/$(3).log; exit 1; }; \
	echo "$(3) $$(( $$(date +%s) - start )) s" | tee -a $(2)/logs/times.txt
