# Project checks beside the sign-off

-include tools/ownchecks.mk

OWN_DIR ?= $(BUILD)/own
OWN_THREADS ?= 3
OWN_LAYOUT_DIR ?= $(or $(PNR_DIR),$(BUILD)/pnr)
OWN_FINAL_DEF = $(OWN_LAYOUT_DIR)/final.def
OWN_START_DEF = $(OWN_LAYOUT_DIR)/floorplan.def
OWN_PLACED_DEF = $(OWN_LAYOUT_DIR)/place.def
OWN_FINAL_NETLIST = $(OWN_LAYOUT_DIR)/final.v
OWN_NETLIST ?= $(NETLIST)
OWN_BROADCAST_RECORD := doc/broadcast_record.rst

# Folder holding design.json, rtl/, tb/ and tests/; the xcheck runs from there
OWN_SOURCE_DIR ?= .
OWN_STEPS := own-scan own-xcheck-rtl own-xcheck-netlist own-clocks own-utilization-placed \
	own-utilization-final own-broadcast own-latency own-mutants
OWN_SELFTESTS := scan_shift_bad xcheck_bad clock_slew_bad clock_skew_bad l_utilization_bad broadcast_bad \
	broadcast_figures_bad abstract_bad notch_bad

.PHONY: ownchecks ownchecks-selftest $(OWN_STEPS)

# Run every step, then list the last line of each; the layout must be built first
ownchecks:
	@mkdir -p $(OWN_DIR)
	@rm -f $(addprefix $(OWN_DIR)/,$(addsuffix .log,$(OWN_STEPS)))
	@status=0; $(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) $(OWN_STEPS) || status=$$?; \
	echo "== own checks, logs in $(OWN_DIR)"; \
	for step in $(OWN_STEPS); do \
		printf '%-24s %s\n' $$step "$$(tail -n 1 $(OWN_DIR)/$$step.log 2>/dev/null || echo 'FAIL no log')"; \
	done; \
	exit $$status

own-scan:
	@echo "== scan shift through every chain of $(OWN_FINAL_NETLIST)"
	@mkdir -p $(OWN_DIR)
	@python3 scripts/scan_shift.py --netlist $(OWN_FINAL_NETLIST) --build $(OWN_DIR)/scan \
		--testbench $(OWN_SOURCE_DIR)/tests/scan/hoist_sync_scan_tb.sv \
		--clock-gate-model $(OWN_SOURCE_DIR)/tb/models/sg13g2_slgcp_1.v \
		--threads $(OWN_THREADS) 2>&1 | tee $(OWN_DIR)/$@.log

own-xcheck-rtl:
	@echo "== unknown outputs after reset, RTL of $(OWN_SOURCE_DIR)/design.json"
	@mkdir -p $(OWN_DIR)
	@cd $(OWN_SOURCE_DIR) && python3 $(CURDIR)/scripts/xcheck.py --sim '$(XCHECK_SIM)' \
		--build $(abspath $(OWN_DIR))/xcheck 2>&1 | tee $(abspath $(OWN_DIR))/$@.log

own-xcheck-netlist:
	@echo "== unknown outputs after reset, $(OWN_NETLIST)"
	@mkdir -p $(OWN_DIR)
	@cd $(OWN_SOURCE_DIR) && python3 $(CURDIR)/scripts/xcheck.py --sim '$(XCHECK_SIM)' \
		--netlist $(abspath $(OWN_NETLIST)) --build $(abspath $(OWN_DIR))/xcheck 2>&1 | tee $(abspath $(OWN_DIR))/$@.log

own-clocks:
	@echo "== clock report of $(OWN_FINAL_DEF)"
	@mkdir -p $(OWN_DIR)
	@python3 scripts/clock_report.py --def $(OWN_FINAL_DEF) --out $(OWN_DIR)/clock --threads $(OWN_THREADS) \
		$(if $(OWN_CLOCK_SPEF),--spef $(OWN_CLOCK_SPEF)) $(if $(OWN_CLOCK_SETTINGS),--settings $(OWN_CLOCK_SETTINGS)) \
		$(addprefix --mode ,$(OWN_CLOCK_MODES)) --openroad $(OPENROAD) 2>&1 | tee $(OWN_DIR)/$@.log

own-utilization-placed:
	@echo "== L utilization of $(OWN_PLACED_DEF)"
	@mkdir -p $(OWN_DIR)
	@python3 scripts/l_utilization.py --def $(OWN_PLACED_DEF) --start-def $(OWN_START_DEF) --log $(OWN_DIR)/floorplan_placed.log \
		2>&1 | tee $(OWN_DIR)/$@.log

own-utilization-final:
	@echo "== L utilization of $(OWN_FINAL_DEF)"
	@mkdir -p $(OWN_DIR)
	@python3 scripts/l_utilization.py --def $(OWN_FINAL_DEF) --start-def $(OWN_START_DEF) --log $(OWN_DIR)/floorplan_final.log \
		2>&1 | tee $(OWN_DIR)/$@.log

own-broadcast:
	@echo "== broadcast record of $(OWN_FINAL_DEF) against $(OWN_BROADCAST_RECORD)"
	@mkdir -p $(OWN_DIR)
	@python3 scripts/broadcast_record.py --def $(OWN_FINAL_DEF) --threads $(OWN_THREADS) --openroad $(OPENROAD) \
		--output $(OWN_DIR)/broadcast_record.rst --committed $(OWN_BROADCAST_RECORD) \
		$(addprefix --sdc ,$(OWN_BROADCAST_SDC)) $(OWN_BROADCAST_ARGS) \
		--log $(OWN_DIR)/broadcast_session.log 2>&1 | tee $(OWN_DIR)/$@.log

own-latency:
	@echo "== read-latency proof and sync-update figure"
	@mkdir -p $(OWN_DIR)
	@FORMAL_BUILD=$(abspath $(OWN_DIR))/formal python3 scripts/latency_and_update.py --build $(OWN_DIR) \
		--source $(OWN_SOURCE_DIR) 2>&1 | tee $(OWN_DIR)/$@.log

own-mutants:
	@echo "== proofs and tests of the mutant survivors"
	@mkdir -p $(OWN_DIR)
	@formal/mutants/run.sh $(OWN_MUTANTS_SOURCE) 2>&1 | tee $(OWN_DIR)/$@.log

# Show that each check fails on a bad input
ownchecks-selftest:
	@mkdir -p $(OWN_DIR)
	@failed=0; for test in $(OWN_SELFTESTS); do \
		echo "== $$test"; \
		XCHECK_SIM='$(XCHECK_SIM)' PNR_TOOL='$(PNR_TOOL)' tests/scripts/$$test.sh || failed=$$((failed + 1)); \
	done; \
	echo "$$(( $(words $(OWN_SELFTESTS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]
