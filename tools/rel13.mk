# Layout tool runs of release 1.3

R13_THREADS ?= 8

# Run one stage script in laypnr. Arguments: script, results folder, stage name.
# The metal patch reads release 1.2's final database from its own folder.
r13_run = mkdir -p $(2)/logs; start=$$(date +%s); \
	RESULTS_DIR=$(2) SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(PNR_SHIFT_SDC) NUM_CORES=$(R13_THREADS) \
	METAL_ECO_START_DIR=$(R12_PNR_DIR) \
	$(PNR_TOOL) -threads $(R13_THREADS) -no_init -no_splash -exit $(1) \
	> $(2)/logs/$(3).log 2>&1 || { tail -30 $(2)/logs/$(3).log; exit 1; }; \
	echo "$(3) $$(( $$(date +%s) - start )) s" | tee -a $(2)/logs/times.txt
