# Block views

VIEWS_THREADS ?= 4

# Write one corner's timing model, and the abstract with the typical one
views_command = VIEWS_CORNER=$(1) VIEWS_DIR=$(VIEWS_DIR) VIEWS_DEF=$(2) VIEWS_SPEF=$(3) \
	$(PNR_TOOL) -threads $(VIEWS_THREADS) -no_init -no_splash -exit scripts/write_views.tcl \
	> $(VIEWS_DIR)/logs/$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/$(1).log; exit 1; }; \
	grep '^views:' $(VIEWS_DIR)/logs/$(1).log
