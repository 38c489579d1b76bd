# ECO tool runs

ECO_THREADS ?= 8
ECO_TOOL_INPUTS := tools/eco.mk tools/eco_patch.tcl

# Patch session: the released netlist takes on the functions of the new one,
# which names the registers whose inputs change
eco_patch_run = mkdir -p $(1); \
	ECO_BASE_NETLIST=$(NETLIST) ECO_NEW_NETLIST=$(ECO_NETLIST) ECO_PATCH_DIR=$(1) \
	$(PNR_TOOL) -threads $(ECO_THREADS) -no_init -no_splash -exit tools/eco_patch.tcl \
	> $(1)/session.log 2>&1 || { tail -30 $(1)/session.log; exit 1; }; \
	grep -E '^\[(INFO|WARNING) ECO-' $(1)/session.log || true

# One layout stage of the ECO, from its own folder
eco_run = mkdir -p $(ECO_PNR_DIR)/logs; start=$$(date +%s); \
	RESULTS_DIR=$(ECO_PNR_DIR) ECO_START_DIR=$(PNR_DIR) ECO_PATCH_FILE=$(ECO_PATCH_DIR)/patch.tcl \
	SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(PNR_SHIFT_SDC) NUM_CORES=$(ECO_THREADS) \
	$(PNR_TOOL) -threads $(ECO_THREADS) -no_init -no_splash -exit $(1) \
	> $(ECO_PNR_DIR)/logs/$(2).log 2>&1 || { tail -30 $(ECO_PNR_DIR)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(ECO_PNR_DIR)/logs/times.txt
