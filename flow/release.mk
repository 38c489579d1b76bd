# Full-layer releases on release 1.2's floorplan

# A release names, under its prefix P: P_NAME (make target prefix), P_TITLE,
# P_DIR, P_BASE_DIR and P_BASE_SRC (the sources it patches), P_DESIGN,
# P_PATCHES, P_SYNTH_SDC, P_LAYOUT_SDCS, P_SHIFT_SDC, P_SETTINGS (with
# P_SETTINGS_FILES, every file it reads), P_REVISION, P_SIGNOFF_CONFIG,
# P_BROADCAST_RECORD and P_PICTURE, then evaluates release_variables and
# release_layout with the prefix.

-include tools/release.mk

define release_variables
$(1)_SRC := $$($(1)_DIR)/src
$(1)_SYNTH_DIR := $$($(1)_DIR)/synth
$(1)_NETLIST := $$($(1)_SYNTH_DIR)/$$(TOP).v
$(1)_PNR_DIR := $$($(1)_DIR)/pnr
$(1)_PRE_DIR := $$($(1)_PNR_DIR)/pre
$(1)_ROUTE_DIR := $$($(1)_PNR_DIR)/route
$(1)_FUNC_SDC := $$($(1)_DIR)/constraints/$$(TOP)_func.sdc
$(1)_RTL_FILES := $$(shell python3 -c 'import json; print(" ".join(json.load(open("$$($(1)_DESIGN)"))["files"]))')
$(1)_STAGE_INPUTS := flow/settings.tcl flow/common.tcl $$($(1)_SETTINGS_FILES) $$($(1)_LAYOUT_SDCS) $$($(1)_SHIFT_SDC) \
	tools/release.mk tools/routed_repair.tcl
$(1)_SPARE_CHECK = python3 scripts/check_spares.py --settings $$($(1)_SETTINGS) --revision $$($(1)_REVISION)
$(1)_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --start-def $$($(1)_PRE_DIR)/floorplan.def \
	--settings flow/settings.tcl --self-test --def
$(1)_SIM_MODELS = $$(filter-out $$(wildcard tb/models/*.v),$$(SIM_MODELS)) $$(wildcard $$($(1)_SRC)/tb/models/*.v)
$(1)_VIEWS_DIR ?= $$($(1)_DIR)/views
$(1)_OWN_STEPS := $$(OWN_STEPS) own-spares-$$($(1)_NAME)
$(1)_PERIOD ?= 7.5
endef

# One layout stage. It hashes its script, the settings, its extra inputs and the
# stamp of the stage before it. Arguments: prefix, folder, stage, script, extra inputs.
define release_stage
$(2)/$(3).stamp: $(5) $$($(1)_FUNC_SDC) FORCE
	@$$(STAMP) $$@ $(4) $$($(1)_STAGE_INPUTS) $(5)

$(2)/$(3).done: $(2)/$(3).stamp
	@echo "== release $$($(1)_TITLE) layout stage $(3)"
	@$$(call release_run,$(1),$(4),$(2),$(3))
	@cp $$< $$@
endef

define release_layout
.PHONY: $($(1)_NAME)-src $($(1)_NAME)-synth $($(1)_NAME)-place $($(1)_NAME)-route $($(1)_NAME)-gds \
	$($(1)_NAME)-equiv $($(1)_NAME)-placed-equiv $($(1)_NAME)-spare-check $($(1)_NAME)-ownchecks \
	$($(1)_NAME)-spares-selftest $($(1)_NAME)-sim-4state $($(1)_NAME)-views $($(1)_NAME)-picture \
	$($(1)_NAME)-latency-selftest own-spares-$($(1)_NAME)

# Sources: the base release's sources, patched again
$($(1)_DIR)/src.stamp: $($(1)_BASE_DIR)/src.done FORCE
	@$$(STAMP) $$@ $($(1)_BASE_DIR)/src.done $($(1)_PATCHES) $($(1)_DESIGN)

$($(1)_DIR)/src.done: $($(1)_DIR)/src.stamp
	@rm -f $$@
	@echo "== release $($(1)_TITLE) sources in $($(1)_SRC)"
	@rm -rf $($(1)_SRC)
	@mkdir -p $($(1)_DIR)
	@cp -R $($(1)_BASE_SRC) $($(1)_SRC)
	@rm -f $($(1)_SRC)/design.json
	@for patch in $($(1)_PATCHES); do \
		echo "applying $$$$patch"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $($(1)_SRC) < $$$$patch \
			|| { echo "$($(1)_NAME)-src: FAIL, $$$$patch does not apply to $($(1)_SRC)" >&2; exit 1; }; \
	done
	@sed 's|$($(1)_SRC)/||g' $($(1)_DESIGN) > $($(1)_SRC)/design.json
	@echo "== test cases of the release $($(1)_TITLE) model"
	@cd $($(1)_SRC) && python3 model/gen_cases.py
	@cp $$< $$@

$($(1)_NAME)-src: $($(1)_DIR)/src.done
	@echo "== $($(1)_SRC): sources of release $($(1)_TITLE), patched with $(notdir $($(1)_PATCHES))"

# Layout constraints: the functional ones and the data slew limit
$($(1)_FUNC_SDC): $($(1)_LAYOUT_SDCS)
	@mkdir -p $$(dir $$@)
	@cat $$^ > $$@

# Synthesis, as release 1.2's
$($(1)_SYNTH_DIR)/synth.stamp: $($(1)_DIR)/src.done FORCE
	@$$(STAMP) $$@ $($(1)_RTL_FILES) $($(1)_SYNTH_SDC) $$(SYNTH_INPUTS) -- LAGS=$$(LAGS) $($(1)_RTL_FILES)

$($(1)_NETLIST): private SYNTH_DIR := $($(1)_SYNTH_DIR)
$($(1)_NETLIST): private RTL_FILES := $($(1)_RTL_FILES)
$($(1)_NETLIST): private SYNTH_SDC := $($(1)_SYNTH_SDC)
$($(1)_NETLIST): $($(1)_SYNTH_DIR)/synth.stamp
	@echo "== synthesis of release $($(1)_TITLE) into $($(1)_SYNTH_DIR)"
	@mkdir -p $($(1)_SYNTH_DIR)
	@$$(SYNTH_COMMAND)
	@scripts/cell_count.py $$@ $$(addprefix --lib ,$$(SLOW_LIBS)) --summary $($(1)_SYNTH_DIR)/cells.summary > /dev/null

$($(1)_NAME)-synth: $($(1)_NETLIST)
	@awk '{ printf "%-24s %s\n", $$$$1, $$$$2 }' $($(1)_SYNTH_DIR)/cells.summary

# Layout stages
$$(eval $$(call release_stage,$(1),$($(1)_PRE_DIR),scan_swap,flow/scan_swap.tcl,$($(1)_NETLIST)))
$$(eval $$(call release_stage,$(1),$($(1)_PRE_DIR),floorplan,rel12/floorplan.tcl,$($(1)_PRE_DIR)/scan_swap.done $(PNR_DIR)/floorplan.done))
$$(eval $$(call release_stage,$(1),$($(1)_PRE_DIR),macros,flow/macros.tcl,$($(1)_PRE_DIR)/floorplan.done))
$$(eval $$(call release_stage,$(1),$($(1)_PRE_DIR),pins,rel12/pins.tcl,$($(1)_PRE_DIR)/macros.done $(PNR_DIR)/pins.done))
$$(eval $$(call release_stage,$(1),$($(1)_PRE_DIR),power_grid,flow/power_grid.tcl,$($(1)_PRE_DIR)/pins.done))
$$(eval $$(call release_stage,$(1),$($(1)_PRE_DIR),global_place,flow/global_place.tcl,$($(1)_PRE_DIR)/power_grid.done))
$$(eval $$(call release_stage,$(1),$($(1)_PRE_DIR),scan_stitch,flow/scan_stitch.tcl,$($(1)_PRE_DIR)/global_place.done))
$$(eval $$(call release_stage,$(1),$($(1)_ROUTE_DIR),spares,rel12/spares.tcl,$($(1)_PRE_DIR)/scan_stitch.done scripts/spare_sites.py))
$$(eval $$(call release_stage,$(1),$($(1)_ROUTE_DIR),place,rel12/place.tcl,$($(1)_ROUTE_DIR)/spares.done flow/place.tcl))
$$(eval $$(call release_stage,$(1),$($(1)_ROUTE_DIR),cts,$($(1)_CTS_SCRIPT),$($(1)_ROUTE_DIR)/place.done $($(1)_CTS_INPUTS)))
$$(eval $$(call release_stage,$(1),$($(1)_ROUTE_DIR),shift_hold,flow/shift_hold.tcl,$($(1)_ROUTE_DIR)/cts.done))
$$(eval $$(call release_stage,$(1),$($(1)_ROUTE_DIR),global_route,flow/global_route.tcl,$($(1)_ROUTE_DIR)/shift_hold.done))
$$(eval $$(call release_stage,$(1),$($(1)_ROUTE_DIR),detailed_route,flow/detailed_route.tcl,$($(1)_ROUTE_DIR)/global_route.done))
$$(eval $$(call release_stage,$(1),$($(1)_ROUTE_DIR),eco,flow/eco.tcl,$($(1)_ROUTE_DIR)/detailed_route.done))
$$(eval $$(call release_stage,$(1),$($(1)_PNR_DIR),clock_repair,rel14/clock_repair.tcl,$($(1)_ROUTE_DIR)/eco.done tools/clock_tree.tcl flow/clock_balance.tcl))
$$(eval $$(call release_stage,$(1),$($(1)_PNR_DIR),antennas,flow/antennas.tcl,$($(1)_PNR_DIR)/clock_repair.done))
$$(eval $$(call release_stage,$(1),$($(1)_PNR_DIR),fill,flow/fill.tcl,$($(1)_PNR_DIR)/antennas.done))
$$(eval $$(call release_stage,$(1),$($(1)_PNR_DIR),final,flow/final.tcl,$($(1)_PNR_DIR)/fill.done))
$$(eval $$(call release_stage,$(1),$($(1)_PNR_DIR),signoff_rc,rel14/signoff_rc.tcl,$($(1)_PNR_DIR)/final.done))

$($(1)_NAME)-place: $($(1)_ROUTE_DIR)/place.done
	@echo "== release $($(1)_TITLE) placed: $($(1)_ROUTE_DIR)/place.def"
	@cat $($(1)_PRE_DIR)/reports/floorplan.rpt
	@cat $($(1)_ROUTE_DIR)/reports/spares.rpt

$($(1)_NAME)-route: $($(1)_PNR_DIR)/signoff_rc.done
	@cat $($(1)_PNR_DIR)/reports/signoff_rc.rpt

# Stream the final layout and draw it
$($(1)_PNR_DIR)/gds.stamp: $($(1)_PNR_DIR)/final.done FORCE
	@$$(STAMP) $$@ $$< flow/merge_gds.py

$($(1)_PNR_DIR)/final.gds: $($(1)_PNR_DIR)/gds.stamp
	@echo "== GDS merge of the release $($(1)_TITLE) layout"
	@$$(KLAYOUT) -zz -r flow/merge_gds.py -rd results=$($(1)_PNR_DIR) > $($(1)_PNR_DIR)/logs/gds.log 2>&1 \
		|| { tail -30 $($(1)_PNR_DIR)/logs/gds.log; exit 1; }
	@tail -3 $($(1)_PNR_DIR)/logs/gds.log

$($(1)_PNR_DIR)/final.png: $($(1)_PNR_DIR)/final.done flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen RESULTS_DIR=$($(1)_PNR_DIR) PICTURE_STAGE=final $$(OPENROAD) -no_init -exit flow/picture.tcl \
		> $($(1)_PNR_DIR)/logs/picture_final.log 2>&1 || { tail -20 $($(1)_PNR_DIR)/logs/picture_final.log; exit 1; }

$($(1)_NAME)-gds: $($(1)_PNR_DIR)/final.gds $($(1)_PNR_DIR)/final.png $($(1)_PNR_DIR)/signoff_rc.done
	@echo "== release $($(1)_TITLE) layout: $($(1)_PNR_DIR)/final.gds"

# Spare cells of a placed or routed layout against the plan
$($(1)_NAME)-spare-check:
	$$($(1)_SPARE_CHECK) --def $$(or $$(SPARE_DEF),$($(1)_PNR_DIR)/final.def)

# The spare check against spoiled copies of the final layout
$($(1)_NAME)-spares-selftest:
	tests/scripts/spares_bad.sh $$(or $$(SPARE_DEF),$($(1)_PNR_DIR)/final.def) $($(1)_SETTINGS) $($(1)_REVISION)

# Equivalence of the placed and the final netlist with the RTL
$($(1)_NAME)-placed-equiv: private SYNTH_DIR := $($(1)_SYNTH_DIR)
$($(1)_NAME)-placed-equiv: private RTL_FILES := $($(1)_RTL_FILES)
$($(1)_NAME)-placed-equiv: $($(1)_ROUTE_DIR)/place.done
	@echo "== equivalence of the release $($(1)_TITLE) placed netlist with its RTL"
	$$(call equiv_command,$($(1)_DIR)/equiv/placed,$($(1)_ROUTE_DIR)/place.v,1)

$($(1)_NAME)-equiv: private SYNTH_DIR := $($(1)_SYNTH_DIR)
$($(1)_NAME)-equiv: private RTL_FILES := $($(1)_RTL_FILES)
$($(1)_NAME)-equiv: $($(1)_PNR_DIR)/final.done
	@echo "== equivalence of the release $($(1)_TITLE) final netlist with its RTL"
	$$(call equiv_command,$($(1)_DIR)/equiv/final,$($(1)_PNR_DIR)/final.v,1)

# Project checks, with the spare check on the final layout
# The clock report times the tree on the extraction scaled to the sign-off's
# slow RC corner, at which the skew bound holds.
own-spares-$($(1)_NAME):
	@echo "== spare cells of $$(OWN_FINAL_DEF)"
	@mkdir -p $$(OWN_DIR)
	@$$($(1)_SPARE_CHECK) --def $$(OWN_FINAL_DEF) 2>&1 | tee $$(OWN_DIR)/$$@.log

$($(1)_NAME)-ownchecks:
	@$$(MAKE) --no-print-directory ownchecks OWN_STEPS="$$($(1)_OWN_STEPS)" OWN_DIR=$($(1)_DIR)/own \
		OWN_LAYOUT_DIR=$($(1)_PNR_DIR) OWN_START_DEF=$($(1)_PRE_DIR)/floorplan.def \
		OWN_PLACED_DEF=$($(1)_ROUTE_DIR)/place.def OWN_NETLIST=$($(1)_NETLIST) \
		OWN_SOURCE_DIR=$($(1)_SRC) OWN_MUTANTS_SOURCE=$($(1)_SRC) OWN_BROADCAST_RECORD=$($(1)_BROADCAST_RECORD) \
		OWN_CLOCK_SPEF=$($(1)_PNR_DIR)/final_slow.spef $($(1)_OWN_FLAGS)

# Latency proof on a copy of the sources whose hold gate misses the final group
$($(1)_NAME)-latency-selftest: $($(1)_DIR)/src.done
	@cd $($(1)_SRC) && FORMAL_BUILD=$$(abspath $($(1)_DIR))/own/formal formal/bad_gate.sh

# Four-state runs of the bench, with its own cell models
$($(1)_NAME)-sim-4state: $($(1)_DIR)/src.done
	@$$(MAKE) --no-print-directory sim-4state DESIGN_JSON=$($(1)_DESIGN) SIM4_DIR=$($(1)_DIR)/sim4 \
		SIM_MODELS="$$($(1)_SIM_MODELS)" SIM_PERIOD=$$($(1)_PERIOD)

# Hand-off views, from the release's own layout, sign-off run and the
# constraints of each mode in its sign-off configuration, with the abstract
# held to release 1.0's
$($(1)_NAME)-views:
	@test -f $$(VIEWS_DIR)/$$(TOP).lef || $$(MAKE) --no-print-directory views
	@$$(MAKE) --no-print-directory views PNR_DIR=$($(1)_PNR_DIR) SIGNOFF_DIR=$$(BUILD)/signoff/hoist_sync-$($(1)_NAME) \
		VIEWS_DIR=$$($(1)_VIEWS_DIR) SIGNOFF_CONFIG=$($(1)_SIGNOFF_CONFIG)
	@echo "== views: abstract of release $($(1)_TITLE) against release 1.0"
	python3 scripts/compare_abstract.py --released $$(VIEWS_DIR)/$$(TOP).lef --new $$($(1)_VIEWS_DIR)/$$(TOP).lef

# Picture of the layout with its spare groups
$($(1)_NAME)-picture: $($(1)_PNR_DIR)/final.done scripts/spare_picture.py
	@echo "== picture of the release $($(1)_TITLE) layout: $($(1)_PICTURE)"
	@$$(KLAYOUT) -zz -r scripts/spare_picture.py -rd layout=$($(1)_PNR_DIR)/final.def -rd settings=flow/settings.tcl \
		-rd out=$($(1)_PICTURE) -rd width=1200 > $($(1)_PNR_DIR)/logs/spare_picture.log 2>&1 \
		|| { tail -20 $($(1)_PNR_DIR)/logs/spare_picture.log; exit 1; }
	@grep '^spare picture:' $($(1)_PNR_DIR)/logs/spare_picture.log
endef
