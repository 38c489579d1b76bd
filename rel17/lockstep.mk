# Releases 1.6 and 1.7 at 6.667 ns, through the runs without a reset, in which
# release 1.7 must match release 1.6 at every port in every cycle but the ID reads

LOCKSTEP17_TARGET := lockstep-17
LOCKSTEP17_DIR ?= $(BUILD)/lockstep17
LOCKSTEP17_NAMES := 1.6 1.7
LOCKSTEP17_BEFORE_SRC ?= $(R16_SRC)
LOCKSTEP17_AFTER_SRC ?= $(R17_SRC)
LOCKSTEP17_SOURCES := $(R16_DIR)/src.done $(R17_DIR)/src.done
LOCKSTEP17_IDS := 0x48530106,0x48530107
LOCKSTEP17_PERIOD := 6.667
LOCKSTEP17_PASS := 1
LOCKSTEP17_DELAY :=
LOCKSTEP17_READ_STEPS :=
LOCKSTEP17_RUNS ?= $(filter-out reset_%,$(call lockstep_runs,$(R16_DESIGN)))

$(eval $(call lockstep_check,LOCKSTEP17))
