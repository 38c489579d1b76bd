# Release 1.4: release 1.3's function with clock gates for power, laid out on all
# layers from its own synthesis with the floorplan, macros, pins, grid, clock plan
# and spare plan of release 1.2

-include tools/rel14.mk

R14_DIR := $(BUILD)/rel14
R14_SRC := $(R14_DIR)/src
R14_DESIGN := rel14/design.json
R14_PATCHES := $(sort $(wildcard rel14/patches/*.patch))
R14_SYNTH_DIR := $(R14_DIR)/synth
R14_NETLIST := $(R14_SYNTH_DIR)/$(TOP).v
R14_PRE_DIR := $(R14_DIR)/pnr/pre
R14_ROUTE_DIR := $(R14_DIR)/pnr/route
R14_PNR_DIR := $(R14_DIR)/pnr
R14_SIGNOFF_CONFIG := signoff/hoist_sync_rel14.toml
R14_SLEW_SDC := constraints/hoist_sync_data_slew.sdc
R14_FUNC_SDC := $(R14_DIR)/constraints/$(TOP)_func.sdc
R14_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R14_DESIGN)"))["files"]))')
R14_STAGE_INPUTS := flow/settings.tcl flow/common.tcl rel14/settings.tcl $(FUNC_SDC) $(R14_SLEW_SDC) $(PNR_SHIFT_SDC) \
	tools/rel14.mk tools/routed_repair.tcl
R14_SPARE_CHECK = python3 scripts/check_spares.py --settings rel14/settings.tcl --revision 0x04
R14_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --start-def $(R14_PRE_DIR)/floorplan.def \
	--settings flow/settings.tcl --self-test --def
R14_SIM_MODELS = $(filter-out $(wildcard tb/models/*.v),$(SIM_MODELS)) $(wildcard $(R14_SRC)/tb/models/*.v)

.PHONY: rel14-src rel14-synth rel14-place rel14-route rel14-gds rel14-equiv rel14-placed-equiv \
	rel14-spare-check rel14-ownchecks rel14-spares-selftest rel14-sim-4state rel14-views rel14-picture \
	rel14-latency-selftest

# Sources: release 1.3's sources, patched again for release 1.4
$(R14_DIR)/src.stamp: $(R13_DIR)/src.done FORCE
	@$(STAMP) $@ $(R13_DIR)/src.done $(R14_PATCHES) $(R14_DESIGN)

$(R14_DIR)/src.done: $(R14_DIR)/src.stamp
	@rm -f $@
	@echo "== release 1.4 sources in $(R14_SRC)"
	@rm -rf $(R14_SRC)
	@mkdir -p $(R14_DIR)
	@cp -R $(R13_SRC) $(R14_SRC)
	@rm -f $(R14_SRC)/design.json
	@for patch in $(R14_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(R14_SRC) < $$patch \
			|| { echo "rel14-src: FAIL, $$patch does not apply to $(R14_SRC)" >&2; exit 1; }; \
	done
	@sed 's|$(R14_SRC)/||g' $(R14_DESIGN) > $(R14_SRC)/design.json
	@echo "== test cases of the release 1.4 model"
	@cd $(R14_SRC) && python3 model/gen_cases.py
	@cp $< $@

rel14-src: $(R14_DIR)/src.done
	@echo "== $(R14_SRC): sources of release 1.4, patched with $(notdir $(R14_PATCHES))"

# Layout constraints: the functional ones and the data slew limit
$(R14_FUNC_SDC): $(FUNC_SDC) $(R14_SLEW_SDC)
	@mkdir -p $(dir $@)
	@cat $^ > $@

# Synthesis, as release 1.2's
$(R14_SYNTH_DIR)/synth.stamp: $(R14_DIR)/src.done FORCE
	@$(STAMP) $@ $(R14_RTL_FILES) $(FUNC_SDC) $(SYNTH_INPUTS) -- LAGS=$(LAGS) $(R14_RTL_FILES)

$(R14_NETLIST): private SYNTH_DIR := $(R14_SYNTH_DIR)
$(R14_NETLIST): private RTL_FILES := $(R14_RTL_FILES)
$(R14_NETLIST): $(R14_SYNTH_DIR)/synth.stamp
	@echo "== synthesis of release 1.4 into $(R14_SYNTH_DIR)"
	@mkdir -p $(R14_SYNTH_DIR)
	@$(SYNTH_COMMAND)
	@scripts/cell_count.py $@ $(addprefix --lib ,$(SLOW_LIBS)) --summary $(R14_SYNTH_DIR)/cells.summary > /dev/null

rel14-synth: $(R14_NETLIST)
	@awk '{ printf "%-24s %s\n", $$1, $$2 }' $(R14_SYNTH_DIR)/cells.summary

# Layout stages. Each hashes its script, the settings, its extra inputs and the stamp
# of the stage before it. Arguments: folder, stage, script, extra inputs.
define r14_stage
$(1)/$(2).stamp: $(4) $(R14_FUNC_SDC) FORCE
	@$$(STAMP) $$@ $(3) $(R14_STAGE_INPUTS) $(4)

$(1)/$(2).done: $(1)/$(2).stamp
	@echo "== release 1.4 layout stage $(2)"
	@$$(call r14_run,$(3),$(1),$(2))
	@cp $$< $$@
endef

$(eval $(call r14_stage,$(R14_PRE_DIR),scan_swap,flow/scan_swap.tcl,$(R14_NETLIST)))
$(eval $(call r14_stage,$(R14_PRE_DIR),floorplan,rel12/floorplan.tcl,$(R14_PRE_DIR)/scan_swap.done $(PNR_DIR)/floorplan.done))
$(eval $(call r14_stage,$(R14_PRE_DIR),macros,flow/macros.tcl,$(R14_PRE_DIR)/floorplan.done))
$(eval $(call r14_stage,$(R14_PRE_DIR),pins,rel12/pins.tcl,$(R14_PRE_DIR)/macros.done $(PNR_DIR)/pins.done))
$(eval $(call r14_stage,$(R14_PRE_DIR),power_grid,flow/power_grid.tcl,$(R14_PRE_DIR)/pins.done))
$(eval $(call r14_stage,$(R14_PRE_DIR),global_place,flow/global_place.tcl,$(R14_PRE_DIR)/power_grid.done))
$(eval $(call r14_stage,$(R14_PRE_DIR),scan_stitch,flow/scan_stitch.tcl,$(R14_PRE_DIR)/global_place.done))
$(eval $(call r14_stage,$(R14_ROUTE_DIR),spares,rel12/spares.tcl,$(R14_PRE_DIR)/scan_stitch.done scripts/spare_sites.py))
$(eval $(call r14_stage,$(R14_ROUTE_DIR),place,rel12/place.tcl,$(R14_ROUTE_DIR)/spares.done flow/place.tcl))
$(eval $(call r14_stage,$(R14_ROUTE_DIR),cts,flow/cts.tcl,$(R14_ROUTE_DIR)/place.done))
$(eval $(call r14_stage,$(R14_ROUTE_DIR),shift_hold,flow/shift_hold.tcl,$(R14_ROUTE_DIR)/cts.done))
$(eval $(call r14_stage,$(R14_ROUTE_DIR),global_route,flow/global_route.tcl,$(R14_ROUTE_DIR)/shift_hold.done))
$(eval $(call r14_stage,$(R14_ROUTE_DIR),detailed_route,flow/detailed_route.tcl,$(R14_ROUTE_DIR)/global_route.done))
$(eval $(call r14_stage,$(R14_ROUTE_DIR),eco,flow/eco.tcl,$(R14_ROUTE_DIR)/detailed_route.done))
$(eval $(call r14_stage,$(R14_PNR_DIR),clock_repair,rel14/clock_repair.tcl,$(R14_ROUTE_DIR)/eco.done tools/clock_tree.tcl))
$(eval $(call r14_stage,$(R14_PNR_DIR),antennas,flow/antennas.tcl,$(R14_PNR_DIR)/clock_repair.done))
$(eval $(call r14_stage,$(R14_PNR_DIR),fill,flow/fill.tcl,$(R14_PNR_DIR)/antennas.done))
$(eval $(call r14_stage,$(R14_PNR_DIR),final,flow/final.tcl,$(R14_PNR_DIR)/fill.done))
$(eval $(call r14_stage,$(R14_PNR_DIR),signoff_rc,rel14/signoff_rc.tcl,$(R14_PNR_DIR)/final.done))

rel14-place: $(R14_ROUTE_DIR)/place.done
	@echo "== release 1.4 placed: $(R14_ROUTE_DIR)/place.def"
	@cat $(R14_PRE_DIR)/reports/floorplan.rpt
	@cat $(R14_ROUTE_DIR)/reports/spares.rpt

rel14-route: $(R14_PNR_DIR)/signoff_rc.done
	@cat $(R14_PNR_DIR)/reports/signoff_rc.rpt

# Stream the final layout and draw it
$(R14_PNR_DIR)/gds.stamp: $(R14_PNR_DIR)/final.done FORCE
	@$(STAMP) $@ $< flow/merge_gds.py

$(R14_PNR_DIR)/final.gds: $(R14_PNR_DIR)/gds.stamp
	@echo "== GDS merge of the release 1.4 layout"
	@$(KLAYOUT) -zz -r flow/merge_gds.py -rd results=$(R14_PNR_DIR) > $(R14_PNR_DIR)/logs/gds.log 2>&1 \
		|| { tail -30 $(R14_PNR_DIR)/logs/gds.log; exit 1; }
	@tail -3 $(R14_PNR_DIR)/logs/gds.log

$(R14_PNR_DIR)/final.png: $(R14_PNR_DIR)/final.done flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(R14_PNR_DIR) PICTURE_STAGE=final $(OPENROAD) -no_init -exit flow/picture.tcl \
		> $(R14_PNR_DIR)/logs/picture_final.log 2>&1 || { tail -20 $(R14_PNR_DIR)/logs/picture_final.log; exit 1; }

rel14-gds: $(R14_PNR_DIR)/final.gds $(R14_PNR_DIR)/final.png $(R14_PNR_DIR)/signoff_rc.done
	@echo "== release 1.4 layout: $(R14_PNR_DIR)/final.gds"

# Spare cells of a placed or routed layout against the plan
rel14-spare-check:
	$(R14_SPARE_CHECK) --def $(or $(SPARE_DEF),$(R14_PNR_DIR)/final.def)

# The spare check against spoiled copies of the final layout
rel14-spares-selftest:
	tests/scripts/spares_bad.sh $(or $(SPARE_DEF),$(R14_PNR_DIR)/final.def) rel14/settings.tcl 0x04

# Equivalence of the placed and the final netlist with the release 1.4 RTL
rel14-placed-equiv: private SYNTH_DIR := $(R14_SYNTH_DIR)
rel14-placed-equiv: private RTL_FILES := $(R14_RTL_FILES)
rel14-placed-equiv: $(R14_ROUTE_DIR)/place.done
	@echo "== equivalence of the release 1.4 placed netlist with its RTL"
	$(call equiv_command,$(R14_DIR)/equiv/placed,$(R14_ROUTE_DIR)/place.v,1)

rel14-equiv: private SYNTH_DIR := $(R14_SYNTH_DIR)
rel14-equiv: private RTL_FILES := $(R14_RTL_FILES)
rel14-equiv: $(R14_PNR_DIR)/final.done
	@echo "== equivalence of the release 1.4 final netlist with its RTL"
	$(call equiv_command,$(R14_DIR)/equiv/final,$(R14_PNR_DIR)/final.v,1)

# Project checks of release 1.4, with the spare check on the final layout
# The clock report times the tree on the extraction scaled to the sign-off's
# slow RC corner, at which the skew bound holds.
R14_OWN_STEPS := $(OWN_STEPS) own-spares-rel14

own-spares-rel14:
	@echo "== spare cells of $(OWN_FINAL_DEF)"
	@mkdir -p $(OWN_DIR)
	@$(R14_SPARE_CHECK) --def $(OWN_FINAL_DEF) 2>&1 | tee $(OWN_DIR)/$@.log

rel14-ownchecks:
	@$(MAKE) --no-print-directory ownchecks OWN_STEPS="$(R14_OWN_STEPS)" OWN_DIR=$(R14_DIR)/own \
		OWN_LAYOUT_DIR=$(R14_PNR_DIR) OWN_START_DEF=$(R14_PRE_DIR)/floorplan.def \
		OWN_PLACED_DEF=$(R14_ROUTE_DIR)/place.def OWN_NETLIST=$(R14_NETLIST) \
		OWN_SOURCE_DIR=$(R14_SRC) OWN_MUTANTS_SOURCE=$(R14_SRC) OWN_BROADCAST_RECORD=doc/broadcast_record_1.4.rst \
		OWN_CLOCK_SPEF=$(R14_PNR_DIR)/final_slow.spef

# Latency proof on a copy of the sources whose hold gate misses the final group
rel14-latency-selftest: $(R14_DIR)/src.done
	@cd $(R14_SRC) && FORMAL_BUILD=$(abspath $(R14_DIR))/own/formal formal/bad_gate.sh

# Four-state runs of the release 1.4 bench, with its own cell models
rel14-sim-4state: $(R14_DIR)/src.done
	@$(MAKE) --no-print-directory sim-4state DESIGN_JSON=$(R14_DESIGN) SIM4_DIR=$(R14_DIR)/sim4 \
		SIM_MODELS="$(R14_SIM_MODELS)"

# Hand-off views of release 1.4, from its own layout and sign-off run, with its
# abstract held to release 1.0's
R14_VIEWS_DIR ?= $(R14_DIR)/views

rel14-views:
	@test -f $(VIEWS_DIR)/$(TOP).lef || $(MAKE) --no-print-directory views
	@$(MAKE) --no-print-directory views PNR_DIR=$(R14_PNR_DIR) SIGNOFF_DIR=$(BUILD)/signoff/hoist_sync-rel14 \
		VIEWS_DIR=$(R14_VIEWS_DIR)
	@echo "== views: abstract of release 1.4 against release 1.0"
	python3 scripts/compare_abstract.py --released $(VIEWS_DIR)/$(TOP).lef --new $(R14_VIEWS_DIR)/$(TOP).lef

# Picture of the release 1.4 layout with its spare groups, committed as doc/layout_1.4.png
rel14-picture: $(R14_PNR_DIR)/final.done scripts/spare_picture.py
	@echo "== picture of the release 1.4 layout: doc/layout_1.4.png"
	@$(KLAYOUT) -zz -r scripts/spare_picture.py -rd layout=$(R14_PNR_DIR)/final.def -rd settings=flow/settings.tcl \
		-rd out=doc/layout_1.4.png -rd width=1200 > $(R14_PNR_DIR)/logs/spare_picture.log 2>&1 \
		|| { tail -20 $(R14_PNR_DIR)/logs/spare_picture.log; exit 1; }
	@grep '^spare picture:' $(R14_PNR_DIR)/logs/spare_picture.log
