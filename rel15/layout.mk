# Release 1.5: release 1.4's function at 150 MHz, laid out on all layers from its
# own synthesis with the floorplan, macros, pins, grid and spare plan of release 1.2

R15_NAME := rel15
R15_TITLE := 1.5
R15_DIR := $(BUILD)/rel15
R15_BASE_DIR := $(R14_DIR)
R15_BASE_SRC := $(R14_SRC)
R15_DESIGN := rel15/design.json
R15_PATCHES := $(sort $(wildcard rel15/patches/*.patch))
R15_SYNTH_SDC := constraints/hoist_sync_rel15_func.sdc
R15_LAYOUT_SDCS := $(R15_SYNTH_SDC) constraints/hoist_sync_rel15_layout_slew.sdc
R15_SHIFT_SDC := constraints/hoist_sync_rel15_shift.sdc
R15_SETTINGS := rel15/settings.tcl
R15_SETTINGS_FILES := rel14/settings.tcl rel15/settings.tcl
R15_CTS_SCRIPT := rel15/cts.tcl
R15_CTS_INPUTS := flow/clock_balance.tcl tools/clock_tree.tcl
R15_REVISION := 0x05
R15_SIGNOFF_CONFIG := signoff/hoist_sync_rel15.toml
R15_BROADCAST_RECORD := doc/broadcast_record_1.5.rst
R15_PICTURE := doc/layout_1.5.png
R15_PERIOD := 6.667
R15_OWN_FLAGS := OWN_CLOCK_SETTINGS=rel15/settings.tcl OWN_BROADCAST_SDC=$(R15_SYNTH_SDC) OWN_BROADCAST_ARGS=--repeater \
	OWN_CLOCK_MODES="func=constraints/hoist_sync_func_case.sdc,$(R15_SYNTH_SDC) shift=$(R15_SHIFT_SDC)"

$(eval $(call release_variables,R15))
$(eval $(call release_layout,R15))
R15_OWN_STEPS += own-bench-rel15-7.5

# The model, case generator and testbench count the ring's timing in ns and convert it at
# the clock period. Release 1.5's copy writes its cases for 6.667 ns.
R15_RING_PATCH := rel15/patches/clock_ring.patch
R15_CASES_DIR := $(R15_DIR)/cases

# Check that the patched generator writes the committed cases at 7.5 ns, then that the
# check fails on a spoiled copy of them
.PHONY: rel15-cases-check
rel15-cases-check:
	@echo "== cases: model and generator of this checkout patched with $(R15_RING_PATCH), at 7.5 ns"
	@rm -rf $(R15_CASES_DIR)/check
	@mkdir -p $(R15_CASES_DIR)/check
	@cp -R model tb $(R15_CASES_DIR)/check/
	@patch -s -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(R15_CASES_DIR)/check < $(R15_RING_PATCH) \
		|| { echo "rel15-cases-check: FAIL, $(R15_RING_PATCH) does not apply to this checkout"; exit 1; }
	@python3 $(R15_CASES_DIR)/check/model/gen_cases.py --period-ns 7.5 --check --out tests/cases \
		> $(R15_CASES_DIR)/check.log 2>&1 || { tail -20 $(R15_CASES_DIR)/check.log; \
		echo "rel15-cases-check: FAIL, the patched generator does not write tests/cases at 7.5 ns"; exit 1; }
	@grep -q "are up to date" $(R15_CASES_DIR)/check.log \
		|| { echo "rel15-cases-check: FAIL, no verdict in $(R15_CASES_DIR)/check.log"; exit 1; }
	@echo "== cases: the same check on a copy with one spoiled byte in workload/prof.hex"
	@rm -rf $(R15_CASES_DIR)/spoiled
	@cp -R tests/cases $(R15_CASES_DIR)/spoiled
	@sed -i '3y/0123456789abcdef/123456789abcdef0/' $(R15_CASES_DIR)/spoiled/workload/prof.hex
	@! cmp -s tests/cases/workload/prof.hex $(R15_CASES_DIR)/spoiled/workload/prof.hex \
		|| { echo "rel15-cases-check: FAIL, the copy was not spoiled"; exit 1; }
	@if python3 $(R15_CASES_DIR)/check/model/gen_cases.py --period-ns 7.5 --check --out $(R15_CASES_DIR)/spoiled \
		> $(R15_CASES_DIR)/spoiled.log 2>&1; then \
		echo "rel15-cases-check: FAIL, the check passed a spoiled case"; exit 1; fi
	@grep -x "out of date: workload/prof.hex" $(R15_CASES_DIR)/spoiled.log \
		|| { echo "rel15-cases-check: FAIL, the spoiled file was not named"; exit 1; }
	@echo "rel15-cases-check: PASS, $$(find tests/cases -name '*.hex' -o -name figures.txt | wc -l) case files equal" \
		"at 7.5 ns, and the spoiled copy fails"

# Release 1.4's sources with the ring's timing counted for 6.667 ns, for the lockstep run
R15_SRC14 := $(R15_DIR)/src14

$(R15_DIR)/src14.stamp: $(R14_DIR)/src.done FORCE
	@$(STAMP) $@ $(R14_DIR)/src.done $(R15_RING_PATCH) -- $(R15_PERIOD)

$(R15_DIR)/src14.done: $(R15_DIR)/src14.stamp
	@rm -f $@
	@echo "== release 1.4 sources with cases for $(R15_PERIOD) ns in $(R15_SRC14)"
	@rm -rf $(R15_SRC14)
	@cp -R $(R14_SRC) $(R15_SRC14)
	@patch -s -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(R15_SRC14) < $(R15_RING_PATCH)
	@cd $(R15_SRC14) && python3 model/gen_cases.py --period-ns $(R15_PERIOD) > gen_cases.log
	@cp $< $@

# Release 1.5's RTL on its cases counted for 7.5 ns, which must be release 1.4's with
# the ID of 1.5, through the twelve runs at 7.5 ns; then the 6.667 ns cases against them
R15_BENCH75_DIR := $(R15_DIR)/bench75

.PHONY: own-bench-rel15-7.5 rel15-bench-75 rel15-case-table
own-bench-rel15-7.5: $(R15_DIR)/src.done $(R14_DIR)/src.done
	@mkdir -p $(OWN_DIR)
	@{ set -o pipefail; $(MAKE) --no-print-directory rel15-bench-75 2>&1 | tee $(OWN_DIR)/$@.log; }

rel15-bench-75: $(R15_DIR)/src.done $(R14_DIR)/src.done
	@echo "== release 1.5 sources with cases for 7.5 ns in $(R15_BENCH75_DIR)/src"
	@rm -rf $(R15_BENCH75_DIR)
	@mkdir -p $(R15_BENCH75_DIR)
	@cp -R $(R15_SRC) $(R15_BENCH75_DIR)/src
	@rm -rf $(R15_BENCH75_DIR)/src/tests/cases/*/
	@cd $(R15_BENCH75_DIR)/src && python3 model/gen_cases.py --period-ns 7.5 > $(abspath $(R15_BENCH75_DIR))/gen_cases.log 2>&1 \
		|| { tail -20 $(R15_BENCH75_DIR)/gen_cases.log; echo "rel15-bench-75: FAIL, no cases"; exit 1; }
	@cp -R $(R14_SRC)/tests/cases $(R15_BENCH75_DIR)/cases14
	@find $(R15_BENCH75_DIR)/cases14 -type f -exec sed -i 's/48530104/48530105/g' {} +
	@diff -r -x README.rst $(R15_BENCH75_DIR)/cases14 $(R15_BENCH75_DIR)/src/tests/cases > $(R15_BENCH75_DIR)/cases.diff \
		|| { head -20 $(R15_BENCH75_DIR)/cases.diff; echo "rel15-bench-75: FAIL, the cases differ from release 1.4's"; exit 1; }
	@echo "== the cases equal release 1.4's but for the ID; twelve runs of release 1.5 at 7.5 ns"
	@cd $(R15_BENCH75_DIR)/src && TB_BUILD=$(abspath $(R15_BENCH75_DIR))/tb tb/run.sh
	@grep -l "clk period 7.500 ns" $(R15_BENCH75_DIR)/tb/logs/*.log | wc -l | grep -qx 12 \
		|| { echo "rel15-bench-75: FAIL, not every run states a period of 7.5 ns"; exit 1; }
	@echo "rel15-bench-75: PASS, release 1.5's RTL passes the twelve runs at 7.5 ns"

rel15-case-table: $(R15_DIR)/src.done
	@test -d $(R15_BENCH75_DIR)/src/tests/cases || $(MAKE) --no-print-directory rel15-bench-75
	@python3 scripts/case_timing_table.py --reference $(R15_BENCH75_DIR)/src/tests/cases --new $(R15_SRC)/tests/cases
	@echo "== the same table on a copy whose workload run reads its last register at another address"
	@rm -rf $(R15_CASES_DIR)/table_bad
	@mkdir -p $(R15_CASES_DIR)
	@cp -R $(R15_SRC)/tests/cases $(R15_CASES_DIR)/table_bad
	@sed -i '$$s/^\(.\{10\}\)../\1ff/' $(R15_CASES_DIR)/table_bad/workload/ring.hex
	@! python3 scripts/case_timing_table.py --reference $(R15_BENCH75_DIR)/src/tests/cases \
		--new $(R15_CASES_DIR)/table_bad workload > $(R15_CASES_DIR)/table_bad.log \
		|| { echo "rel15-case-table: FAIL, the table passed a changed command"; exit 1; }
	@grep "workload: the ring commands differ" $(R15_CASES_DIR)/table_bad.log \
		|| { echo "rel15-case-table: FAIL, the changed command was not named"; exit 1; }
	@echo "rel15-case-table: PASS, and the changed copy fails"

# Release 1.4's RTL, settings and stages under release 1.5's constraints, the
# measurement that the plan of release 1.5 starts from
R15M_NAME := rel15-measure
R15M_TITLE := 1.4 at 150 MHz
R15M_DIR := $(BUILD)/rel15/measure
R15M_BASE_DIR := $(R14_DIR)
R15M_BASE_SRC := $(R14_SRC)
R15M_DESIGN := rel14/design.json
R15M_PATCHES :=
R15M_SYNTH_SDC := $(R15_SYNTH_SDC)
R15M_LAYOUT_SDCS := $(R15_SYNTH_SDC) constraints/hoist_sync_rel15_data_slew.sdc
R15M_SHIFT_SDC := $(R15_SHIFT_SDC)
R15M_SETTINGS := rel14/settings.tcl
R15M_SETTINGS_FILES := rel14/settings.tcl
R15M_CTS_SCRIPT := flow/cts.tcl
R15M_CTS_INPUTS :=
R15M_REVISION := 0x04

$(eval $(call release_variables,R15M))
$(eval $(call release_layout,R15M))

# Setup endpoints by class, at placement and on the final layout at the
# sign-off's RC corners. Arguments: prefix, title.
define release_classes
.PHONY: $($(1)_NAME)-classes
$($(1)_NAME)-classes: $($(1)_PNR_DIR)/signoff_rc.done
	@$$(call release_run,$(1),rel15/timing_classes.tcl,$($(1)_ROUTE_DIR),classes_place,CLASS_STAGE=place)
	@python3 scripts/timing_classes.py $($(1)_ROUTE_DIR)/reports/classes_place.txt --title "$(2), placement"
	@$$(call release_run,$(1),rel15/timing_classes.tcl,$($(1)_PNR_DIR),classes_final,CLASS_STAGE=final)
	@python3 scripts/timing_classes.py $($(1)_PNR_DIR)/reports/classes_final.txt --title "$(2), final layout"
endef

$(eval $(call release_classes,R15,release 1.5))
$(eval $(call release_classes,R15M,release 1.4 at 150 MHz))
$(eval $(call release_classes,R14,release 1.4))

# The gap between the flow's timing at the sign-off's slow RC corner and the
# sign-off's own: the router's timer on the final layout, once with the flow's
# scaled extraction and once with the sign-off's, and the two extractions net
# by net. Needs a whole or a slack sign-off run of release 1.5 first.
R15_SIGNOFF_SPEF := $(BUILD)/signoff/hoist_sync-rel15/parasitics/slow_1p08V_125C.spef
.PHONY: rel15-extraction-gap
rel15-extraction-gap: $(R15_PNR_DIR)/signoff_rc.done
	@test -f $(R15_SIGNOFF_SPEF) || { echo "rel15-extraction-gap: FAIL, no $(R15_SIGNOFF_SPEF); run the sign-off of release 1.5 first"; exit 1; }
	@$(call release_run,R15,rel15/extraction_gap.tcl,$(R15_PNR_DIR),gap_flow,GAP_TAG=flow GAP_SPEF=$(R15_PNR_DIR)/final_slow.spef)
	@$(call release_run,R15,rel15/extraction_gap.tcl,$(R15_PNR_DIR),gap_signoff,GAP_TAG=signoff GAP_SPEF=$(R15_SIGNOFF_SPEF))
	@for tag in flow signoff; do echo "$$tag extraction: $$(sed -n 2p $(R15_PNR_DIR)/reports/extraction_gap_$$tag.txt)"; done
	@python3 scripts/spef_compare.py $(R15_PNR_DIR)/final_slow.spef $(R15_SIGNOFF_SPEF)
