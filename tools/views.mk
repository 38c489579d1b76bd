# Block views

VIEWS_THREADS ?= 4

# Run one views script in laypnr on the routed DEF and the sign-off parasitics
views_run = VIEWS_DIR=$(VIEWS_DIR) VIEWS_DEF=$(PNR_DIR)/final.def VIEWS_SPEF_DIR=$(SIGNOFF_DIR)/parasitics \
	$(PNR_TOOL) -threads $(VIEWS_THREADS) -no_init -no_splash -exit scripts/$(1).tcl \
	> $(VIEWS_DIR)/logs/$(2).log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/$(2).log; exit 1; }; \
	grep '^views:' $(VIEWS_DIR)/logs/$(2).log

# Write one mode's constraints, with every budget resolved
views_sdc_command = VIEWS_MODE=$(1) VIEWS_SDC_FILES="$(2)" $(call views_run,views_sdc,sdc_$(1))

# Write one corner's timing model, in a session of its own
views_model_command = VIEWS_CORNER=$(1) VIEWS_MODEL_SDC=$(2) $(call views_run,views_model,model_$(1))

# Write the abstract
views_abstract_command = $(call views_run,views_abstract,abstract)
