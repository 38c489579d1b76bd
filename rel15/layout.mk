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
R15_OWN_FLAGS := OWN_CLOCK_SETTINGS=rel15/settings.tcl OWN_BROADCAST_SDC=$(R15_SYNTH_SDC) OWN_BROADCAST_ARGS=--repeater \
	OWN_CLOCK_MODES="func=constraints/hoist_sync_func_case.sdc,$(R15_SYNTH_SDC) shift=$(R15_SHIFT_SDC)"

$(eval $(call release_variables,R15))
$(eval $(call release_layout,R15))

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
