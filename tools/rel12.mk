# Layout tool runs of release 1.2

R12_THREADS ?= 8

# Run one stage script in laypnr. Arguments: script, results folder, stage name.
# The stages before the spares run in the folder of the unspared database, and the
# spare stage reads its start database from there. The clock skew repair reads the
# routed database of the route folder in the same way.
r12_run = mkdir -p $(2)/logs; start=$$(date +%s); \
	RESULTS_DIR=$(2) SYNTH_NETLIST_FILES=$(R12_NETLIST) SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(PNR_SHIFT_SDC) \
	NUM_CORES=$(R12_THREADS) FLOORPLAN_START_DEF=$(PNR_DIR)/floorplan.def SPARES_START_DIR=$(R12_PRE_DIR) \
	CLOCK_ECO_START_DIR=$(R12_ROUTE_DIR) \
	$(PNR_TOOL) -threads $(R12_THREADS) -no_init -no_splash -exit $(1) \
	> $(2)/logs/$(3).log 2>&1 || { tail -30 $(2)/logs/$(3).log; exit 1; }; \
	echo "$(3) $$(( $$(date +%s) - start )) s" | tee -a $(2)/logs/times.txt

# Global-route overflow of a routed database, routed again from its placement
# Arguments: database, output folder
overflow_run = mkdir -p $(2); OVERFLOW_DB=$(1) RESULTS_DIR=$(2) SDC_FILE=$(FUNC_SDC) \
	$(PNR_TOOL) -threads $(R12_THREADS) -no_init -no_splash -exit scripts/route_overflow.tcl \
	> $(2)/overflow.log 2>&1 || { tail -20 $(2)/overflow.log; exit 1; }; \
	grep -E '^overflow:|GRT-901[01]' $(2)/overflow.log
