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
R16_OWN_STEPS += own-probes-rel16

# The testbench with its design probes: the crossing monitor in every run and the runs
# that place a command against the core's own events. Every run must pass on release
# 1.6, and each run of a repaired fault must fail on release 1.5's RTL with 1.6's ID.
R16_PROBE_DIR := $(R16_DIR)/probes
R16_PROBE_FAILS := code_read_sweep_start reset_ring_code_wait reset_phase_ring reset_phase_core \
	reset_core reset_start reset_loop

.PHONY: own-probes-rel16 rel16-probes rel16-probes-selftest
own-probes-rel16: $(R16_DIR)/src.done
	@mkdir -p $(OWN_DIR)
	@{ set -o pipefail; $(MAKE) --no-print-directory rel16-probes 2>&1 | tee $(OWN_DIR)/$@.log; }

rel16-probes: $(R16_DIR)/src.done
	@echo "== release 1.6 testbench with its design probes, every run"
	@mkdir -p $(R16_PROBE_DIR)
	@cd $(R16_SRC) && TB_TOP=hoist_sync_probe_tb TB_BUILD=$(abspath $(R16_PROBE_DIR))/rel16 tb/run.sh \
		|| { echo "rel16-probes: FAIL, a run with the design probes failed on release 1.6"; exit 1; }
	@echo "rel16-probes: PASS, every run passes with the design probes"

rel16-probes-selftest: $(R16_DIR)/src.done $(R15_DIR)/src.done
	@echo "== release 1.5's RTL with release 1.6's ID, in the testbench with its design probes"
	@rm -rf $(R16_PROBE_DIR)/rtl15
	@mkdir -p $(R16_PROBE_DIR)
	@cp -R $(R15_SRC)/rtl $(R16_PROBE_DIR)/rtl15
	@sed -i "s/32'h4853_0105/32'h4853_0106/" $(R16_PROBE_DIR)/rtl15/hs_regs.sv
	@grep -q "32'h4853_0106" $(R16_PROBE_DIR)/rtl15/hs_regs.sv \
		|| { echo "rel16-probes-selftest: FAIL, the ID of the release 1.5 copy was not set"; exit 1; }
	@cd $(R16_SRC) && TB_TOP=hoist_sync_probe_tb TB_BUILD=$(abspath $(R16_PROBE_DIR))/rel15 \
		TB_DESIGN="$$(ls $(abspath $(R16_PROBE_DIR))/rtl15/*.sv | tr '\n' ' ')" tb/run.sh \
		> $(abspath $(R16_PROBE_DIR))/selftest.log 2>&1 || true
	@grep -q "passed, .* failed$$" $(R16_PROBE_DIR)/selftest.log \
		|| { tail -20 $(R16_PROBE_DIR)/selftest.log; echo "rel16-probes-selftest: FAIL, no verdict"; exit 1; }
	@for run in $(R16_PROBE_FAILS); do \
		line=$$(grep -A1 "^$$run  *FAIL " $(R16_PROBE_DIR)/selftest.log | sed -n 2p); \
		[ -n "$$line" ] || { echo "rel16-probes-selftest: FAIL, $$run did not fail on release 1.5"; exit 1; }; \
		echo "$$run fails on release 1.5:$$line"; \
	done
	@echo "rel16-probes-selftest: PASS, $(words $(R16_PROBE_FAILS)) runs fail on release 1.5's RTL"
