# Layout tool runs

PNR_THREADS ?= 8
PNR_INPUTS := tools/pnr.mk tools/routed_repair.tcl

# Run one stage script in laypnr, with its log and run time beside the databases
pnr_run = mkdir -p $(PNR_DIR)/logs; start=$$(date +%s); \
	RESULTS_DIR=$(PNR_DIR) SYNTH_NETLIST_FILES=$(NETLIST) SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(PNR_SHIFT_SDC) NUM_CORES=$(PNR_THREADS) \
	$(PNR_TOOL) -threads $(PNR_THREADS) -no_init -no_splash -exit flow/$(1).tcl \
	> $(PNR_DIR)/logs/$(1).log 2>&1 || { tail -30 $(PNR_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(PNR_DIR)/logs/times.txt
