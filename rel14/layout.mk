# Release 1.4: release 1.3's function with clock gates for power, laid out on all
# layers from its own synthesis with the floorplan, macros, pins, grid, clock plan
# and spare plan of release 1.2

R14_NAME := rel14
R14_TITLE := 1.4
R14_DIR := $(BUILD)/rel14
R14_BASE_DIR := $(R13_DIR)
R14_BASE_SRC := $(R13_SRC)
R14_DESIGN := rel14/design.json
R14_PATCHES := $(sort $(wildcard rel14/patches/*.patch))
R14_SYNTH_SDC := $(FUNC_SDC)
R14_SLEW_SDC := constraints/hoist_sync_data_slew.sdc
R14_LAYOUT_SDCS := $(FUNC_SDC) $(R14_SLEW_SDC)
R14_SHIFT_SDC := $(PNR_SHIFT_SDC)
R14_SETTINGS := rel14/settings.tcl
R14_SETTINGS_FILES := rel14/settings.tcl
R14_CTS_SCRIPT := flow/cts.tcl
R14_CTS_INPUTS :=
R14_REVISION := 0x04
R14_SIGNOFF_CONFIG := signoff/hoist_sync_rel14.toml
R14_BROADCAST_RECORD := doc/broadcast_record_1.4.rst
R14_PICTURE := doc/layout_1.4.png

$(eval $(call release_variables,R14))
$(eval $(call release_layout,R14))
