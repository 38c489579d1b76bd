# Release 1.6: release 1.5 with the ring crossing's resets and the code store's
# read at a sweep start repaired, laid out on all layers with release 1.5's
# stages, settings and constraints

R16_NAME := rel16
R16_TITLE := 1.6
R16_DIR := $(BUILD)/rel16
R16_BASE_DIR := $(R15_DIR)
R16_BASE_SRC := $(R15_SRC)
R16_DESIGN := rel16/design.json
R16_PATCHES := $(sort $(wildcard rel16/patches/*.patch))
R16_SYNTH_SDC := constraints/hoist_sync_rel16_func.sdc
R16_LAYOUT_SDCS := $(R16_SYNTH_SDC) constraints/hoist_sync_rel15_layout_slew.sdc
R16_SHIFT_SDC := $(R15_SHIFT_SDC)
R16_SETTINGS := $(R15_SETTINGS)
R16_SETTINGS_FILES := $(R15_SETTINGS_FILES)
R16_CTS_SCRIPT := $(R15_CTS_SCRIPT)
R16_CTS_INPUTS := $(R15_CTS_INPUTS)
R16_REVISION := 0x06
R16_SIGNOFF_CONFIG := signoff/hoist_sync_rel16.toml
R16_BROADCAST_RECORD := doc/broadcast_record_1.6.rst
R16_PICTURE := doc/layout_1.6.png
R16_PERIOD := $(R15_PERIOD)
R16_OWN_FLAGS := OWN_CLOCK_SETTINGS=$(R16_SETTINGS) OWN_BROADCAST_SDC=$(R16_SYNTH_SDC) OWN_BROADCAST_ARGS=--repeater \
	OWN_CLOCK_MODES="func=constraints/hoist_sync_func_case.sdc,$(R16_SYNTH_SDC) shift=$(R16_SHIFT_SDC)"

$(eval $(call release_variables,R16))
$(eval $(call release_layout,R16))
