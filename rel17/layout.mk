# Release 1.7: release 1.6 with the ring reset kept from a frame that its fall meets at
# the update edge, laid out on all layers with release 1.5's stages, settings and
# constraints

R17_NAME := rel17
R17_TITLE := 1.7
R17_DIR := $(BUILD)/rel17
R17_BASE_DIR := $(R16_DIR)
R17_BASE_SRC := $(R16_SRC)
R17_DESIGN := rel17/design.json
R17_PATCHES := $(sort $(wildcard rel17/patches/*.patch))
R17_SYNTH_SDC := constraints/hoist_sync_rel17_func.sdc
R17_LAYOUT_SDCS := $(R17_SYNTH_SDC) constraints/hoist_sync_rel15_layout_slew.sdc
R17_SHIFT_SDC := $(R15_SHIFT_SDC)
R17_SETTINGS := $(R15_SETTINGS)
R17_SETTINGS_FILES := $(R15_SETTINGS_FILES)
R17_CTS_SCRIPT := $(R15_CTS_SCRIPT)
R17_CTS_INPUTS := $(R15_CTS_INPUTS)
R17_REVISION := 0x07
R17_SIGNOFF_CONFIG := signoff/hoist_sync_rel17.toml
R17_BROADCAST_RECORD := doc/broadcast_record_1.7.rst
R17_PICTURE := doc/layout_1.7.png
R17_PERIOD := $(R15_PERIOD)
R17_OWN_FLAGS := OWN_CLOCK_SETTINGS=$(R17_SETTINGS) OWN_BROADCAST_SDC=$(R17_SYNTH_SDC) OWN_BROADCAST_ARGS=--repeater \
	OWN_CLOCK_MODES="func=constraints/hoist_sync_func_case.sdc,$(R17_SYNTH_SDC) shift=$(R17_SHIFT_SDC)"

$(eval $(call release_variables,R17))
$(eval $(call release_layout,R17))
R17_OWN_STEPS += own-probes-rel17

# The testbench with its design probes: the crossing monitor in every run and the runs
# that place a command against the core's own events. Every run must pass on release
# 1.7, and the run of the repaired fault must fail on release 1.6's RTL with 1.7's ID.
R17_PROBE_DIR := $(R17_DIR)/probes
R17_PROBE_FAILS := reset_ring_update

.PHONY: own-probes-rel17 rel17-probes rel17-probes-selftest
own-probes-rel17: $(R17_DIR)/src.done
	@mkdir -p $(OWN_DIR)
	@{ set -o pipefail; $(MAKE) --no-print-directory rel17-probes 2>&1 | tee $(OWN_DIR)/$@.log; }

rel17-probes: $(R17_DIR)/src.done
	@echo "== release 1.7 testbench with its design probes, every run"
	@mkdir -p $(R17_PROBE_DIR)
	@cd $(R17_SRC) && TB_TOP=hoist_sync_probe_tb TB_BUILD=$(abspath $(R17_PROBE_DIR))/rel17 tb/run.sh \
		|| { echo "rel17-probes: FAIL, a run with the design probes failed on release 1.7"; exit 1; }
	@echo "rel17-probes: PASS, every run passes with the design probes"

rel17-probes-selftest: $(R17_DIR)/src.done $(R16_DIR)/src.done
	@echo "== release 1.6's RTL with release 1.7's ID, in the testbench with its design probes"
	@rm -rf $(R17_PROBE_DIR)/rtl16
	@mkdir -p $(R17_PROBE_DIR)
	@cp -R $(R16_SRC)/rtl $(R17_PROBE_DIR)/rtl16
	@sed -i "s/32'h4853_0106/32'h4853_0107/" $(R17_PROBE_DIR)/rtl16/hs_regs.sv
	@grep -q "32'h4853_0107" $(R17_PROBE_DIR)/rtl16/hs_regs.sv \
		|| { echo "rel17-probes-selftest: FAIL, the ID of the release 1.6 copy was not set"; exit 1; }
	@cd $(R17_SRC) && TB_TOP=hoist_sync_probe_tb TB_BUILD=$(abspath $(R17_PROBE_DIR))/rel16 \
		TB_DESIGN="$$(ls $(abspath $(R17_PROBE_DIR))/rtl16/*.sv | tr '\n' ' ')" tb/run.sh $(R17_PROBE_FAILS) \
		> $(abspath $(R17_PROBE_DIR))/selftest.log 2>&1 || true
	@grep -q "passed, .* failed$$" $(R17_PROBE_DIR)/selftest.log \
		|| { tail -20 $(R17_PROBE_DIR)/selftest.log; echo "rel17-probes-selftest: FAIL, no verdict"; exit 1; }
	@for run in $(R17_PROBE_FAILS); do \
		line=$$(grep -A1 "^$$run  *FAIL " $(R17_PROBE_DIR)/selftest.log | sed -n 2p); \
		[ -n "$$line" ] || { echo "rel17-probes-selftest: FAIL, $$run did not fail on release 1.6"; exit 1; }; \
		echo "$$run fails on release 1.6:$$line"; \
	done
	@echo "rel17-probes-selftest: PASS, $(words $(R17_PROBE_FAILS)) run fails on release 1.6's RTL"
