# Layout tool runs of the full-layer releases

RELEASE_THREADS ?= 8

# Run one stage script in laypnr. Arguments: release prefix, script, results
# folder, stage name, and any more environment. The stages share release 1.2's
# scripts, which read the release's own settings and constraints.
release_run = mkdir -p $(3)/logs; start=$$(date +%s); \
	$(5) RESULTS_DIR=$(3) SYNTH_NETLIST_FILES=$($(1)_NETLIST) SDC_FILE=$($(1)_FUNC_SDC) SHIFT_SDC_FILE=$($(1)_SHIFT_SDC) \
	NUM_CORES=$(RELEASE_THREADS) FLOORPLAN_START_DEF=$(PNR_DIR)/floorplan.def SPARES_START_DIR=$($(1)_PRE_DIR) \
	CLOCK_ECO_START_DIR=$($(1)_ROUTE_DIR) RELEASE_SETTINGS=$($(1)_SETTINGS) \
	$(PNR_TOOL) -threads $(RELEASE_THREADS) -no_init -no_splash -exit $(2) \
	> $(3)/logs/$(4).log 2>&1 || { tail -30 $(3)/logs/$(4).log; exit 1; }; \
	echo "$(4) $$(( $$(date +%s) - start )) s" | tee -a $(3)/logs/times.txt
