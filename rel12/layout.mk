# Release 1.2: the function of release 1.1 with spare cells and a metal-programmable
# revision byte, laid out on all layers from its own synthesis with the floorplan,
# macros, pins, grid and clock plan of release 1.0

-include tools/rel12.mk

R12_DIR := $(BUILD)/rel12
R12_SRC := $(R12_DIR)/src
R12_DESIGN := rel12/design.json
R12_PATCHES := $(sort $(wildcard rel12/patches/*.patch))
R12_SYNTH_DIR := $(R12_DIR)/synth
R12_NETLIST := $(R12_SYNTH_DIR)/$(TOP).v
R12_PRE_DIR := $(R12_DIR)/pnr/pre
R12_ROUTE_DIR := $(R12_DIR)/pnr/route
R12_PNR_DIR := $(R12_DIR)/pnr
R12_SIGNOFF_CONFIG := signoff/hoist_sync_rel12.toml
R12_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R12_DESIGN)"))["files"]))')
R12_STAGE_INPUTS := flow/settings.tcl flow/common.tcl rel12/settings.tcl $(FUNC_SDC) $(PNR_SHIFT_SDC) tools/rel12.mk tools/routed_repair.tcl
R12_SPARE_CHECK = python3 scripts/check_spares.py --settings rel12/settings.tcl --revision 0x02
R12_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --start-def $(R12_PRE_DIR)/floorplan.def \
	--settings flow/settings.tcl --self-test --def

R12_SOURCES = $(shell find formal -type f | LC_ALL=C sort)
R12_SIM_MODELS = $(filter-out $(wildcard tb/models/*.v),$(SIM_MODELS)) $(wildcard $(R12_SRC)/tb/models/*.v)

.PHONY: rel12-src rel12-synth rel12-place rel12-route rel12-gds rel12-equiv rel12-placed-equiv \
	rel12-spare-check rel12-ownchecks rel12-sim-4state rel12-views own-spares rel12-spares-selftest rel12-picture route-overflow

# Sources: release 1.1's patched sources, patched again for release 1.2
$(R12_DIR)/src.stamp: $(ECO_DIR)/src.done FORCE
	@$(STAMP) $@ $(ECO_SOURCES) $(R12_SOURCES) $(ECO_PATCHES) $(R12_PATCHES) $(R12_DESIGN)

$(R12_DIR)/src.done: $(R12_DIR)/src.stamp
	@rm -f $@
	@echo "== release 1.2 sources in $(R12_SRC)"
	@rm -rf $(R12_SRC)
	@mkdir -p $(R12_DIR)
	@cp -R $(ECO_SRC) $(R12_SRC)
	@cp -R formal $(R12_SRC)/
	@rm -f $(R12_SRC)/design.json
	@for patch in $(R12_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(R12_SRC) < $$patch \
			|| { echo "rel12-src: FAIL, $$patch does not apply to $(R12_SRC)" >&2; exit 1; }; \
	done
	@sed 's|$(R12_SRC)/||g' $(R12_DESIGN) > $(R12_SRC)/design.json
	@echo "== test cases of the release 1.2 model"
	@cd $(R12_SRC) && python3 model/gen_cases.py
	@cp $< $@

rel12-src: $(R12_DIR)/src.done
	@echo "== $(R12_SRC): sources of release 1.2, patched with $(notdir $(ECO_PATCHES) $(R12_PATCHES))"

# Synthesis, as release 1.0's
$(R12_SYNTH_DIR)/synth.stamp: $(R12_DIR)/src.done FORCE
	@$(STAMP) $@ $(R12_RTL_FILES) $(FUNC_SDC) $(SYNTH_INPUTS) -- LAGS=$(LAGS) $(R12_RTL_FILES)

$(R12_NETLIST): private SYNTH_DIR := $(R12_SYNTH_DIR)
$(R12_NETLIST): private RTL_FILES := $(R12_RTL_FILES)
$(R12_NETLIST): $(R12_SYNTH_DIR)/synth.stamp
	@echo "== synthesis of release 1.2 into $(R12_SYNTH_DIR)"
	@mkdir -p $(R12_SYNTH_DIR)
	@$(SYNTH_COMMAND)
	@scripts/cell_count.py $@ $(addprefix --lib ,$(SLOW_LIBS)) --summary $(R12_SYNTH_DIR)/cells.summary > /dev/null

rel12-synth: $(R12_NETLIST)
	@awk '{ printf "%-24s %s\n", $$1, $$2 }' $(R12_SYNTH_DIR)/cells.summary

# Layout stages. Each hashes its script, the settings, its extra inputs and the stamp
# of the stage before it. Arguments: folder, stage, script, extra inputs.
define r12_stage
$(1)/$(2).stamp: $(4) FORCE
	@$$(STAMP) $$@ $(3) $(R12_STAGE_INPUTS) $(4)

$(1)/$(2).done: $(1)/$(2).stamp
	@echo "== release 1.2 layout stage $(2)"
	@$$(call r12_run,$(3),$(1),$(2))
	@cp $$< $$@
endef

$(eval $(call r12_stage,$(R12_PRE_DIR),scan_swap,flow/scan_swap.tcl,$(R12_NETLIST)))
$(eval $(call r12_stage,$(R12_PRE_DIR),floorplan,rel12/floorplan.tcl,$(R12_PRE_DIR)/scan_swap.done $(PNR_DIR)/floorplan.done))
$(eval $(call r12_stage,$(R12_PRE_DIR),macros,flow/macros.tcl,$(R12_PRE_DIR)/floorplan.done))
$(eval $(call r12_stage,$(R12_PRE_DIR),pins,rel12/pins.tcl,$(R12_PRE_DIR)/macros.done $(PNR_DIR)/pins.done))
$(eval $(call r12_stage,$(R12_PRE_DIR),power_grid,flow/power_grid.tcl,$(R12_PRE_DIR)/pins.done))
$(eval $(call r12_stage,$(R12_PRE_DIR),global_place,flow/global_place.tcl,$(R12_PRE_DIR)/power_grid.done))
$(eval $(call r12_stage,$(R12_PRE_DIR),scan_stitch,flow/scan_stitch.tcl,$(R12_PRE_DIR)/global_place.done))
$(eval $(call r12_stage,$(R12_ROUTE_DIR),spares,rel12/spares.tcl,$(R12_PRE_DIR)/scan_stitch.done scripts/spare_sites.py))
$(eval $(call r12_stage,$(R12_ROUTE_DIR),place,rel12/place.tcl,$(R12_ROUTE_DIR)/spares.done flow/place.tcl))
$(eval $(call r12_stage,$(R12_ROUTE_DIR),cts,flow/cts.tcl,$(R12_ROUTE_DIR)/place.done))
$(eval $(call r12_stage,$(R12_ROUTE_DIR),shift_hold,flow/shift_hold.tcl,$(R12_ROUTE_DIR)/cts.done))
$(eval $(call r12_stage,$(R12_ROUTE_DIR),global_route,flow/global_route.tcl,$(R12_ROUTE_DIR)/shift_hold.done))
$(eval $(call r12_stage,$(R12_ROUTE_DIR),detailed_route,flow/detailed_route.tcl,$(R12_ROUTE_DIR)/global_route.done))
$(eval $(call r12_stage,$(R12_ROUTE_DIR),eco,flow/eco.tcl,$(R12_ROUTE_DIR)/detailed_route.done))
$(eval $(call r12_stage,$(R12_PNR_DIR),clock_eco,rel12/clock_eco.tcl,$(R12_ROUTE_DIR)/eco.done))
$(eval $(call r12_stage,$(R12_PNR_DIR),antennas,flow/antennas.tcl,$(R12_PNR_DIR)/clock_eco.done))
$(eval $(call r12_stage,$(R12_PNR_DIR),fill,flow/fill.tcl,$(R12_PNR_DIR)/antennas.done))
$(eval $(call r12_stage,$(R12_PNR_DIR),final,flow/final.tcl,$(R12_PNR_DIR)/fill.done))

rel12-place: $(R12_ROUTE_DIR)/place.done
	@echo "== release 1.2 placed: $(R12_ROUTE_DIR)/place.def"
	@cat $(R12_PRE_DIR)/reports/floorplan.rpt
	@cat $(R12_ROUTE_DIR)/reports/spares.rpt

rel12-route: $(R12_PNR_DIR)/final.done

# Stream the final layout and draw it
$(R12_PNR_DIR)/gds.stamp: $(R12_PNR_DIR)/final.done FORCE
	@$(STAMP) $@ $< flow/merge_gds.py

$(R12_PNR_DIR)/final.gds: $(R12_PNR_DIR)/gds.stamp
	@echo "== GDS merge of the release 1.2 layout"
	@$(KLAYOUT) -zz -r flow/merge_gds.py -rd results=$(R12_PNR_DIR) > $(R12_PNR_DIR)/logs/gds.log 2>&1 \
		|| { tail -30 $(R12_PNR_DIR)/logs/gds.log; exit 1; }
	@tail -3 $(R12_PNR_DIR)/logs/gds.log

$(R12_PNR_DIR)/final.png: $(R12_PNR_DIR)/final.done flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(R12_PNR_DIR) PICTURE_STAGE=final $(OPENROAD) -no_init -exit flow/picture.tcl \
		> $(R12_PNR_DIR)/logs/picture_final.log 2>&1 || { tail -20 $(R12_PNR_DIR)/logs/picture_final.log; exit 1; }

rel12-gds: $(R12_PNR_DIR)/final.gds $(R12_PNR_DIR)/final.png
	@echo "== release 1.2 layout: $(R12_PNR_DIR)/final.gds"

# Spare cells of a placed or routed layout against the plan
rel12-spare-check:
	$(R12_SPARE_CHECK) --def $(or $(SPARE_DEF),$(R12_PNR_DIR)/final.def)

# The spare check against spoiled copies of the final layout
rel12-spares-selftest:
	tests/scripts/spares_bad.sh $(or $(SPARE_DEF),$(R12_PNR_DIR)/final.def)

# Equivalence of the placed and the final netlist with the release 1.2 RTL
rel12-placed-equiv: private SYNTH_DIR := $(R12_SYNTH_DIR)
rel12-placed-equiv: private RTL_FILES := $(R12_RTL_FILES)
rel12-placed-equiv: $(R12_ROUTE_DIR)/place.done
	@echo "== equivalence of the release 1.2 placed netlist with its RTL"
	$(call equiv_command,$(R12_DIR)/equiv/placed,$(R12_ROUTE_DIR)/place.v,1)

rel12-equiv: private SYNTH_DIR := $(R12_SYNTH_DIR)
rel12-equiv: private RTL_FILES := $(R12_RTL_FILES)
rel12-equiv: $(R12_PNR_DIR)/final.done
	@echo "== equivalence of the release 1.2 final netlist with its RTL"
	$(call equiv_command,$(R12_DIR)/equiv/final,$(R12_PNR_DIR)/final.v,1)

# Project checks of release 1.2, with the spare check on the final layout
R12_OWN_STEPS := $(OWN_STEPS) own-spares

own-spares:
	@echo "== spare cells of $(OWN_FINAL_DEF)"
	@mkdir -p $(OWN_DIR)
	@$(R12_SPARE_CHECK) --def $(OWN_FINAL_DEF) 2>&1 | tee $(OWN_DIR)/$@.log

rel12-ownchecks:
	@$(MAKE) --no-print-directory ownchecks OWN_STEPS="$(R12_OWN_STEPS)" OWN_DIR=$(R12_DIR)/own \
		OWN_LAYOUT_DIR=$(R12_PNR_DIR) OWN_START_DEF=$(R12_PRE_DIR)/floorplan.def \
		OWN_PLACED_DEF=$(R12_ROUTE_DIR)/place.def OWN_NETLIST=$(R12_NETLIST) \
		OWN_SOURCE_DIR=$(R12_SRC) OWN_MUTANTS_SOURCE=$(R12_SRC) OWN_BROADCAST_RECORD=doc/broadcast_record_1.2.rst

# Four-state runs of the release 1.2 bench, with its own cell models
rel12-sim-4state: $(R12_DIR)/src.done
	@$(MAKE) --no-print-directory sim-4state DESIGN_JSON=$(R12_DESIGN) SIM4_DIR=$(R12_DIR)/sim4 \
		SIM_MODELS="$(R12_SIM_MODELS)"

# Hand-off views of release 1.2, from its own layout and sign-off run, with its
# abstract held to release 1.0's
R12_VIEWS_DIR ?= $(R12_DIR)/views

rel12-views:
	@test -f $(VIEWS_DIR)/$(TOP).lef || $(MAKE) --no-print-directory views
	@$(MAKE) --no-print-directory views PNR_DIR=$(R12_PNR_DIR) SIGNOFF_DIR=$(BUILD)/signoff/hoist_sync-rel12 \
		VIEWS_DIR=$(R12_VIEWS_DIR)
	@echo "== views: abstract of release 1.2 against release 1.0"
	python3 scripts/compare_abstract.py --released $(VIEWS_DIR)/$(TOP).lef --new $(R12_VIEWS_DIR)/$(TOP).lef

# Global-route overflow of a routed database (default: the release 1.1 ECO's patched placement)
OVERFLOW_DB ?= $(ECO_PNR_DIR)/patch.odb

route-overflow:
	@$(call overflow_run,$(OVERFLOW_DB),$(BUILD)/overflow)

# Picture of the spare groups and revision ties, committed as doc/layout_1.2.png
rel12-picture: $(R12_PNR_DIR)/final.done scripts/spare_picture.py
	@echo "== picture of the spare cells: doc/layout_1.2.png"
	@$(KLAYOUT) -zz -r scripts/spare_picture.py -rd layout=$(R12_PNR_DIR)/final.def -rd settings=flow/settings.tcl \
		-rd out=doc/layout_1.2.png -rd width=1200 > $(R12_PNR_DIR)/logs/spare_picture.log 2>&1 \
		|| { tail -20 $(R12_PNR_DIR)/logs/spare_picture.log; exit 1; }
	@grep '^spare picture:' $(R12_PNR_DIR)/logs/spare_picture.log
