# Releases 1.5 and 1.6 at 6.667 ns, through the runs without a reset, in which
# release 1.6 must match release 1.5 at every port in every cycle but the ID reads

LOCKSTEP16_TARGET := lockstep-16
LOCKSTEP16_DIR ?= $(BUILD)/lockstep16
LOCKSTEP16_NAMES := 1.5 1.6
LOCKSTEP16_BEFORE_SRC ?= $(R15_SRC)
LOCKSTEP16_AFTER_SRC ?= $(R16_SRC)
LOCKSTEP16_SOURCES := $(R15_DIR)/src.done $(R16_DIR)/src.done
LOCKSTEP16_IDS := 0x48530105,0x48530106
LOCKSTEP16_PERIOD := 6.667
LOCKSTEP16_PASS := 1
LOCKSTEP16_DELAY :=
LOCKSTEP16_READ_STEPS :=
LOCKSTEP16_RUNS ?= $(filter-out reset_%,$(call lockstep_runs,$(R15_DESIGN)))

$(eval $(call lockstep_check,LOCKSTEP16))
