# Hoist-SYNC build

SHELL := bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

PDK_ROOT ?= /opt/pdk
export PDK_ROOT

BUILD := build
TOP := hoist_sync
LAGS ?= 8
DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
FUNC_SDC := constraints/hoist_sync_func.sdc
SDC_FILES := constraints/hoist_sync_func_case.sdc $(FUNC_SDC) constraints/hoist_sync_shift.sdc
SIGNOFF_CONFIG := signoff/hoist_sync.toml
STAMP := scripts/stamp.sh

# Slow corner Liberty, macros last
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SRAM_KINDS := 64x64 256x16 256x48
SLOW_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach kind,$(SRAM_KINDS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(kind)_c2_bm_bist_slow_1p08V_125C.lib)

# Synthesis outputs
SYNTH_DIR ?= $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v

include tools/tools.mk
include tools/synth.mk
include tools/equiv.mk
include tools/views.mk
include tools/sim.mk
include tools/loop.mk

# Layout stages
-include tools/pnr.mk
-include flow/pnr.mk

# Project checks beside the sign-off
-include scripts/ownchecks.mk

# Release 1.1, an ECO on the routed layout of release 1.0
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := eco/design.json
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))
ECO_SOURCES = $(shell find rtl tb model tests -type f ! -name '*.pyc' | LC_ALL=C sort) scripts/gen_sincos_rom.py
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_SIGNOFF_CONFIG := signoff/hoist_sync_eco.toml
ECO_OWN_STEPS := own-scan own-xcheck-rtl own-xcheck-netlist own-clocks own-mutants
ECO_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --start-def $(PNR_DIR)/floorplan.def \
	--def $(ECO_PNR_DIR)/final.def --settings flow/settings.tcl --self-test
-include eco/layout.mk

# Release 1.2, a full-layer layout of the 1.1 function with spare cells
-include rel12/layout.mk

# Release 1.3, a metal-only revision of release 1.2
-include rel13/layout.mk

# Full-layer releases 1.4, 1.5 and 1.6, on release 1.2's floorplan
include flow/release.mk
-include rel14/layout.mk
-include rel15/layout.mk
-include rel16/layout.mk
-include rel17/layout.mk

# Releases 1.3 and 1.4, and 1.4 and 1.5 at 150 MHz, compared at the ports through
# the release testbench runs
include tests/lockstep/lockstep.mk
-include rel16/lockstep.mk
-include rel17/lockstep.mk

# Checks that need only the sources, coverage from RTL freeze on
CHECK_GROUPS ?= lock,design,bench,mutants,coverage

.PHONY: help tools-check synth equiv-synth sim sim-4state prove check signoff views pin-table \
	eco-src eco-ownchecks eco-views FORCE
FORCE:

help:
	@echo "Targets:"
	@echo "  synth        synthesize $(TOP) (LAGS=$(LAGS)) into $(NETLIST) and count its cells"
	@echo "  equiv-synth  prove the synthesized netlist equal to the RTL"
	@echo "  sim          run the testbench"
	@echo "  sim-4state   run every testbench run in the four-state simulator"
	@echo "  prove        run the formal proof of the read pipeline"
	@echo "  check        the test command: sources, flow through global placement, equivalence, early sign-off"
	@echo "  signoff      rebuild releases 1.0 to 1.7 (the 1.1 ECO and the 1.3 metal revision included) to GDS, run the whole sign-off and own checks of each; a failing 1.5, 1.6 or 1.7 sign-off fails the target after its checks"
	@echo "  views        write and check the hand-off views in $(VIEWS_DIR)"
	@echo "  pin-table    write the pin table of the integration notes from the final layout"
	@echo "  eco-src      copy the sources to $(ECO_SRC), patch them for release 1.1 and write its test cases"
	@echo "  eco-views    write the hand-off views of release 1.1 and hold its abstract to release 1.0's"
	@echo "  rel12-src    copy the release 1.1 sources to $(R12_SRC) and patch them for release 1.2"
	@echo "  rel12-place  lay out release 1.2 through placement, spare cells included"
	@echo "  rel12-gds    lay out release 1.2 to the merged GDS"
	@echo "  rel12-views  write the hand-off views of release 1.2 and hold its abstract to release 1.0's"
	@echo "  rel13-src    copy the release 1.2 sources to $(R13_SRC) and patch them for release 1.3"
	@echo "  rel13-gds    draw release 1.3 in metal on the release 1.2 layout, to the merged GDS"
	@echo "  rel13-mask-list  list the masks that release 1.3 changes against release 1.2"
	@echo "  rel13-views  write the hand-off views of release 1.3 and hold its abstract to release 1.0's"
	@echo "  rel14-src    copy the release 1.3 sources to $(R14_SRC) and patch them for release 1.4"
	@echo "  rel14-gds    lay out release 1.4 to the merged GDS"
	@echo "  rel14-views  write the hand-off views of release 1.4 and hold its abstract to release 1.0's"
	@echo "  rel14-latency-selftest  show the latency proof failing on a cut clock gate enable in release 1.4"
	@echo "  rel15-src    copy the release 1.4 sources to $(R15_SRC), patch them for release 1.5 and write its cases for 6.667 ns"
	@echo "  rel15-cases-check  show that the ring's timing patch writes the committed cases at 7.5 ns, and fails on a spoiled one"
	@echo "  rel15-bench-75  run release 1.5's RTL at 7.5 ns on its cases for 7.5 ns, which must equal release 1.4's but for the ID"
	@echo "  rel15-case-table  compare release 1.5's cases for 6.667 ns with those for 7.5 ns, run by run"
	@echo "  rel15-gds    lay out release 1.5 (150 MHz) to the merged GDS"
	@echo "  rel15-classes  sort the setup endpoints of release 1.5 by timing class"
	@echo "  rel15-measure-classes  lay out release 1.4's RTL at 150 MHz and sort its endpoints by class"
	@echo "  rel15-extraction-gap  time release 1.5's final layout with the flow's and with the sign-off's extraction, and compare them net by net"
	@echo "  rel15-views  write the hand-off views of release 1.5 and hold its abstract to release 1.0's"
	@echo "  rel16-src    copy the release 1.5 sources to $(R16_SRC), patch them for release 1.6 and write its cases for 6.667 ns"
	@echo "  rel16-gds    lay out release 1.6 to the merged GDS"
	@echo "  rel16-views  write the hand-off views of release 1.6 and hold its abstract to release 1.0's"
	@echo "  rel16-probes  run release 1.6's testbench with its design probes: the crossing monitor and the runs of the repaired faults"
	@echo "  rel16-probes-selftest  show those runs failing on release 1.5's RTL"
	@echo "  loop-commit  run the bench that writes LOOP in the estimator's commit cycle"
	@echo "  lockstep     run releases 1.3 and 1.4 through the release testbench runs and compare every port each cycle"
	@echo "  lockstep-selftest  show the lockstep check failing on spoiled traces and on a changed clock gate"
	@echo "  lockstep-15  run releases 1.4 and 1.5 at 6.667 ns through the release testbench runs, compare their"
	@echo "               outputs by transaction, their inputs each cycle and each run's testbench verdict"
	@echo "  lockstep-15-selftest  show that check failing on spoiled traces and logs and on a changed clock gate"
	@echo "  lockstep-16  run releases 1.5 and 1.6 at 6.667 ns through the release testbench runs without a reset"
	@echo "               and compare every port in every cycle"
	@echo "  rel17-src    copy the release 1.6 sources to $(R17_SRC), patch them for release 1.7 and write its cases for 6.667 ns"
	@echo "  rel17-gds    lay out release 1.7 to the merged GDS"
	@echo "  rel17-views  write the hand-off views of release 1.7 and hold its abstract to release 1.0's"
	@echo "  rel17-probes  run release 1.7's testbench with its design probes, the ring reset at an update edge included"
	@echo "  rel17-probes-selftest  show the run of the ring reset at an update edge failing on release 1.6's RTL"
	@echo "  lockstep-17  run releases 1.6 and 1.7 at 6.667 ns through the release testbench runs without a reset"
	@echo "               and compare every port in every cycle"

# Tools on the path
tools-check:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL) $(OPENROAD) $(KLAYOUT) $(STA) $(SIGNOFF_TOOL) verilator; do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool" >&2; exit 1; }; \
	done
	@echo "tools: all present"

# Synthesis
$(SYNTH_DIR)/synth.stamp: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(FUNC_SDC) $(SYNTH_INPUTS) -- LAGS=$(LAGS) $(RTL_FILES)

$(NETLIST): $(SYNTH_DIR)/synth.stamp
	@echo "== synthesis: $(TOP), LAGS=$(LAGS), $(SYNTH_THREADS) threads, into $(SYNTH_DIR)"
	@mkdir -p $(SYNTH_DIR)
	@$(SYNTH_COMMAND)
	@echo "== cell count of $@"
	@scripts/cell_count.py $@ $(addprefix --lib ,$(SLOW_LIBS)) --summary $(SYNTH_DIR)/cells.summary > /dev/null

synth: $(NETLIST)
	@echo "== $(NETLIST) (LAGS=$(LAGS))"
	@awk '{ printf "%-24s %s\n", $$1, $$2 }' $(SYNTH_DIR)/cells.summary

# Equivalence of the synthesized netlist
$(SYNTH_DIR)/equiv.pass: $(NETLIST) $(EQUIV_INPUTS)
	@echo "== equivalence: $(NETLIST) against the RTL"
	@rm -f $@
	@$(call equiv_command,$(SYNTH_DIR)/equiv,$(NETLIST),0)
	@touch $@

equiv-synth: $(SYNTH_DIR)/equiv.pass

# Simulation and proof
sim:
	@echo "== testbench"
	tb/run.sh

SIM4_DIR ?= $(BUILD)/sim4

# Each run's plusargs may hold several words, so the runs are read a line each. A run
# passes only if its log states the clock period that it was given.
sim-4state:
	@mkdir -p $(SIM4_DIR)
	@echo "== four-state runs at $(SIM_PERIOD) ns"
	@passed=0; failed=0; period=$$(printf '%.3f' $(SIM_PERIOD)); \
	while read -r run <&3; do \
		name=$${run%% *}; name=$${name#+test=}; \
		if $(call sim4_command,$$run) > $(SIM4_DIR)/$$name.log 2>&1 && tail -n 1 $(SIM4_DIR)/$$name.log | grep -q '^BENCH PASS' \
			&& grep -q "clk period $$period ns" $(SIM4_DIR)/$$name.log; then \
			echo "pass $$name"; passed=$$((passed + 1)); \
		else \
			echo "FAIL $$name, see $(SIM4_DIR)/$$name.log"; failed=$$((failed + 1)); \
		fi; \
	done 3< <(python3 -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"], sep="\n")'); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ifneq ($(wildcard formal/formal.mk),)
include formal/formal.mk
else
prove:
	@echo "== formal proof"
	formal/run.sh
endif

# Test command
check:
	@echo "== check 1/19: $(CHECK_GROUPS) of release 1.0"
	$(SIGNOFF_TOOL) run $(SIGNOFF_CONFIG) --only $(CHECK_GROUPS)
	@echo "== check 2/19: $(CHECK_GROUPS) of release 1.1, on the patched sources"
	$(MAKE) --no-print-directory eco-src
	$(SIGNOFF_TOOL) run $(ECO_SIGNOFF_CONFIG) --only $(CHECK_GROUPS)
	@echo "== check 3/19: $(CHECK_GROUPS) of release 1.2, on its sources"
	$(MAKE) --no-print-directory rel12-src
	$(SIGNOFF_TOOL) run $(R12_SIGNOFF_CONFIG) --only $(CHECK_GROUPS)
	@echo "== check 4/19: release 1.0 flow through placement"
	$(MAKE) --no-print-directory place
	@echo "== check 5/19: release 1.0 equivalence of the placed netlist, early sign-off and floorplan"
	$(call equiv_command,$(BUILD)/equiv/placed,$(PNR_PLACED_NETLIST),1)
	$(SIGNOFF_TOOL) run $(SIGNOFF_CONFIG) --early $(PNR_PLACED_DEF)
	$(FLOORPLAN_CHECK)
	@echo "== check 6/19: release 1.2 flow through placement, with the spare cells"
	$(MAKE) --no-print-directory rel12-place
	@echo "== check 7/19: release 1.2 equivalence of the placed netlist with its RTL"
	$(MAKE) --no-print-directory rel12-placed-equiv
	@echo "== check 8/19: release 1.2 early sign-off of the placed design"
	$(SIGNOFF_TOOL) run $(R12_SIGNOFF_CONFIG) --early $(R12_ROUTE_DIR)/place.def
	@echo "== check 9/19: release 1.2 floorplan and spare cells of the placed design"
	$(R12_FLOORPLAN_CHECK) $(R12_ROUTE_DIR)/place.def
	$(R12_SPARE_CHECK) --def $(R12_ROUTE_DIR)/place.def
	$(MAKE) --no-print-directory rel12-spares-selftest SPARE_DEF=$(R12_ROUTE_DIR)/place.def
	@echo "== check 10/19: lock, design and bench of release 1.3, on its sources"
	$(MAKE) --no-print-directory rel13-src
	$(SIGNOFF_TOOL) run $(R13_SIGNOFF_CONFIG) --only lock,design,bench
	@echo "== check 11/19: mask list of a metal-only revision against spoiled layouts"
	$(MAKE) --no-print-directory rel13-mask-list-selftest
	@echo "== check 12/19: lock, design and bench of release 1.4, on its sources"
	$(MAKE) --no-print-directory rel14-src
	$(SIGNOFF_TOOL) run $(R14_SIGNOFF_CONFIG) --only lock,design,bench
	@echo "== check 13/19: LOOP written in the commit cycle, on the 1.3 and 1.4 sources, and its self-test"
	$(MAKE) --no-print-directory loop-commit
	$(MAKE) --no-print-directory loop-commit LOOP_SRC=$(R14_SRC) LOOP_DIR=$(BUILD)/loop14
	$(MAKE) --no-print-directory loop-commit-selftest
	@echo "== check 14/19: releases 1.3 and 1.4 in lockstep through the release testbench runs, and its self-test"
	$(MAKE) --no-print-directory lockstep
	$(MAKE) --no-print-directory lockstep-selftest
	@echo "== check 15/19: $(CHECK_GROUPS) of release 1.5, on its sources with cases counted for 6.667 ns"
	$(MAKE) --no-print-directory rel15-src
	$(SIGNOFF_TOOL) run $(R15_SIGNOFF_CONFIG) --only $(CHECK_GROUPS)
	@echo "== check 16/19: releases 1.4 and 1.5 in lockstep at 6.667 ns, and its self-test"
	$(MAKE) --no-print-directory lockstep-15
	$(MAKE) --no-print-directory lockstep-15-selftest
	@echo "== check 17/19: the ring's timing patch writes the committed cases at 7.5 ns, and the 6.667 ns cases keep every check"
	$(MAKE) --no-print-directory rel15-cases-check
	$(MAKE) --no-print-directory rel15-case-table
	@echo "== check 18/19: $(CHECK_GROUPS) of release 1.6 on its sources, its testbench with the design probes and their self-test, and releases 1.5 and 1.6 in lockstep"
	$(MAKE) --no-print-directory rel16-src
	$(SIGNOFF_TOOL) run $(R16_SIGNOFF_CONFIG) --only $(CHECK_GROUPS)
	$(MAKE) --no-print-directory rel16-probes
	$(MAKE) --no-print-directory rel16-probes-selftest
	$(MAKE) --no-print-directory lockstep-16
	@echo "== check 19/19: $(CHECK_GROUPS) of release 1.7 on its sources, its testbench with the design probes and their self-test, and releases 1.6 and 1.7 in lockstep"
	$(MAKE) --no-print-directory rel17-src
	$(SIGNOFF_TOOL) run $(R17_SIGNOFF_CONFIG) --only $(CHECK_GROUPS)
	$(MAKE) --no-print-directory rel17-probes
	$(MAKE) --no-print-directory rel17-probes-selftest
	$(MAKE) --no-print-directory lockstep-17
	@echo "check: 19 passed, 0 failed"

# Sign-off steps of a full-layer release whose failing sign-off is kept until its own
# checks have run. Arguments: prefix, title.
define kept_release_signoff
@echo "== release $(2): sources"
$(MAKE) --no-print-directory $($(1)_NAME)-src
@echo "== release $(2): layout to GDS"
$(MAKE) --no-print-directory $($(1)_NAME)-gds
@echo "== release $(2): supply feed points of the layout against the committed ones"
python3 scripts/write_feeds.py --results $($(1)_PNR_DIR) --check
@echo "== release $(2): equivalence of the final netlist with its RTL"
$(MAKE) --no-print-directory $($(1)_NAME)-equiv
@echo "== release $(2): sign-off (a failing exit is kept, so that the checks below still run)"
@rm -f $($(1)_DIR)/signoff.exit
$(SIGNOFF_TOOL) run $($(1)_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || echo $$? > $($(1)_DIR)/signoff.exit
@echo "== release $(2): floorplan check"
$($(1)_FLOORPLAN_CHECK) $($(1)_PNR_DIR)/final.def
@echo "== release $(2): project checks, spare cells included"
$(MAKE) --no-print-directory $($(1)_NAME)-ownchecks
@echo "== release $(2): four-state testbench runs"
$(MAKE) --no-print-directory $($(1)_NAME)-sim-4state
endef

# Whole sign-off of release 1.0, then of the 1.1 ECO on its layout, then of release 1.2, of
# its metal-only revision 1.3, of the power release 1.4, of its 150 MHz grade 1.5 and of
# the repaired 150 MHz releases 1.6 and 1.7
# Each configuration has its own name, so each run keeps its own folder in build/signoff.
# The sources of every release and release 1.0's floorplan and pins, which the other layouts
# start from, are built first. The releases then run in the order of their layouts' needs,
# SIGNOFF_JOBS of them side by side, and the steps of each one at a time. A failing 1.5, 1.6
# or 1.7 sign-off fails the target after the other releases have run.
SIGNOFF_JOBS ?= 1
SIGNOFF_RELEASES := 1.0 1.1 1.2 1.3 1.4 1.5 1.6 1.7

.PHONY: signoff-prepare signoff-layout-1.2 $(addprefix signoff-,$(SIGNOFF_RELEASES)) \
	$(addprefix signoff-steps-,$(SIGNOFF_RELEASES))

signoff:
	@echo "== sources of every release, and the floorplan and pins of release 1.0"
	$(MAKE) --no-print-directory -j1 signoff-prepare
	@echo "== releases $(SIGNOFF_RELEASES), $(SIGNOFF_JOBS) at a time"
	$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) -Orecurse $(addprefix signoff-,$(SIGNOFF_RELEASES))
	@for release in 15 16 17; do \
		if [ -f $(BUILD)/rel$$release/signoff.exit ]; then \
			echo "signoff: FAIL, the sign-off of release 1.$${release#1} exited $$(cat $(BUILD)/rel$$release/signoff.exit) (its verdict is above)"; \
			failed=1; \
		fi; \
	done; \
	[ -z "$${failed:-}" ]

signoff-prepare:
	$(MAKE) --no-print-directory rel17-src
	$(MAKE) --no-print-directory $(PNR_DIR)/pins.done

# Order of the releases: 1.1 is an ECO on 1.0's layout, 1.3 a metal revision of 1.2's, and
# the frozen checks of 1.4 to 1.7 start from 1.2's layout
signoff-1.1: signoff-1.0
signoff-1.3: signoff-1.2
signoff-1.2 signoff-1.4 signoff-1.5 signoff-1.6 signoff-1.7: signoff-layout-1.2

signoff-layout-1.2:
	+$(MAKE) --no-print-directory -j1 rel12-gds

$(addprefix signoff-,$(SIGNOFF_RELEASES)):
	+$(MAKE) --no-print-directory -j1 signoff-steps-$(@:signoff-%=%)

signoff-steps-1.0:
	@echo "== layout to GDS"
	$(MAKE) --no-print-directory gds
	@echo "== supply feed points of the layout against the committed ones"
	python3 scripts/write_feeds.py --results $(PNR_DIR) --check
	@echo "== sign-off"
	$(SIGNOFF_TOOL) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	@echo "== floorplan check"
	$(FLOORPLAN_CHECK)
	@echo "== project checks"
	$(MAKE) --no-print-directory ownchecks
	@echo "== four-state testbench runs"
	$(MAKE) --no-print-directory sim-4state

signoff-steps-1.1:
	@echo "== release 1.1: patched sources"
	$(MAKE) --no-print-directory eco-src
	@echo "== release 1.1: ECO layout to GDS"
	$(MAKE) --no-print-directory eco-gds
	@echo "== release 1.1: supply feed points of the ECO layout against the committed ones"
	python3 scripts/write_feeds.py --results $(ECO_PNR_DIR) --check
	@echo "== release 1.1: frozen table of the ECO layout against the committed one"
	python3 eco/frozen_table.py --report $(ECO_PNR_DIR)/reports/patch.rpt --start $(PNR_DIR)/final.def \
		--out signoff/hoist_sync_eco.frozen.toml --check
	@echo "== release 1.1: equivalence of the ECO netlist with the patched RTL"
	$(MAKE) --no-print-directory eco-equiv
	@echo "== release 1.1: sign-off"
	$(SIGNOFF_TOOL) run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	@echo "== release 1.1: floorplan check"
	$(ECO_FLOORPLAN_CHECK)
	@echo "== release 1.1: project checks"
	$(MAKE) --no-print-directory eco-ownchecks
	@echo "== release 1.1: four-state testbench runs"
	$(MAKE) --no-print-directory sim-4state DESIGN_JSON=$(ECO_DESIGN) SIM4_DIR=$(ECO_DIR)/sim4

signoff-steps-1.2:
	@echo "== release 1.2: sources"
	$(MAKE) --no-print-directory rel12-src
	@echo "== release 1.2: layout to GDS"
	$(MAKE) --no-print-directory rel12-gds
	@echo "== release 1.2: supply feed points of the layout against the committed ones"
	python3 scripts/write_feeds.py --results $(R12_PNR_DIR) --check
	@echo "== release 1.2: equivalence of the final netlist with its RTL"
	$(MAKE) --no-print-directory rel12-equiv
	@echo "== release 1.2: sign-off"
	$(SIGNOFF_TOOL) run $(R12_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	@echo "== release 1.2: floorplan check"
	$(R12_FLOORPLAN_CHECK) $(R12_PNR_DIR)/final.def
	@echo "== release 1.2: project checks, spare cells included"
	$(MAKE) --no-print-directory rel12-ownchecks
	@echo "== release 1.2: four-state testbench runs"
	$(MAKE) --no-print-directory rel12-sim-4state

signoff-steps-1.3:
	@echo "== release 1.3: sources"
	$(MAKE) --no-print-directory rel13-src
	@echo "== release 1.3: metal-only revision of the release 1.2 layout, to GDS"
	$(MAKE) --no-print-directory rel13-gds
	@echo "== release 1.3: supply feed points of the layout against the committed ones"
	python3 scripts/write_feeds.py --results $(R13_PNR_DIR) --check
	@echo "== release 1.3: equivalence of the final netlist with its RTL"
	$(MAKE) --no-print-directory rel13-equiv
	@echo "== release 1.3: mask list against release 1.2"
	$(MAKE) --no-print-directory rel13-mask-list
	@echo "== release 1.3: sign-off"
	$(SIGNOFF_TOOL) run $(R13_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	@echo "== release 1.3: floorplan check"
	$(R12_FLOORPLAN_CHECK) $(R13_PNR_DIR)/final.def
	@echo "== release 1.3: project checks, used spares included"
	$(MAKE) --no-print-directory rel13-ownchecks
	@echo "== release 1.3: four-state testbench runs"
	$(MAKE) --no-print-directory rel13-sim-4state

signoff-steps-1.4:
	@echo "== release 1.4: sources"
	$(MAKE) --no-print-directory rel14-src
	@echo "== release 1.4: layout to GDS"
	$(MAKE) --no-print-directory rel14-gds
	@echo "== release 1.4: supply feed points of the layout against the committed ones"
	python3 scripts/write_feeds.py --results $(R14_PNR_DIR) --check
	@echo "== release 1.4: equivalence of the final netlist with its RTL"
	$(MAKE) --no-print-directory rel14-equiv
	@echo "== release 1.4: sign-off"
	$(SIGNOFF_TOOL) run $(R14_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	@echo "== release 1.4: floorplan check"
	$(R14_FLOORPLAN_CHECK) $(R14_PNR_DIR)/final.def
	@echo "== release 1.4: project checks, spare cells included"
	$(MAKE) --no-print-directory rel14-ownchecks
	@echo "== release 1.4: four-state testbench runs"
	$(MAKE) --no-print-directory rel14-sim-4state

signoff-steps-1.5:
	$(call kept_release_signoff,R15,1.5)

signoff-steps-1.6:
	$(call kept_release_signoff,R16,1.6)

signoff-steps-1.7:
	$(call kept_release_signoff,R17,1.7)

# Patched sources of release 1.1
# The copy also gets a design.json with paths inside it, so that scripts which
# read design.json from the working folder can run in the copy.
$(ECO_DIR)/src.stamp: FORCE
	@$(STAMP) $@ $(ECO_SOURCES) $(ECO_PATCHES) $(ECO_DESIGN)

$(ECO_DIR)/src.done: $(ECO_DIR)/src.stamp
	@rm -f $@
	@echo "== patched sources in $(ECO_SRC)"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -R rtl tb model tests $(ECO_SRC)/
	@mkdir -p $(ECO_SRC)/scripts
	@cp scripts/gen_sincos_rom.py $(ECO_SRC)/scripts/
	@for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch \
			|| { echo "eco-src: FAIL, $$patch does not apply to $(ECO_SRC)" >&2; exit 1; }; \
	done
	@sed 's|$(ECO_SRC)/||g' $(ECO_DESIGN) > $(ECO_SRC)/design.json
	@echo "== test cases of the patched model"
	@cd $(ECO_SRC) && python3 model/gen_cases.py
	@cp $< $@

eco-src: $(ECO_DIR)/src.done
	@echo "== $(ECO_SRC): sources of release 1.1, patched with $(notdir $(ECO_PATCHES))"

# Project checks on the ECO layout and the patched sources
eco-ownchecks:
	@$(MAKE) --no-print-directory ownchecks OWN_STEPS="$(ECO_OWN_STEPS)" OWN_DIR=$(ECO_DIR)/own \
		OWN_LAYOUT_DIR=$(ECO_PNR_DIR) OWN_NETLIST=$(ECO_NETLIST) OWN_SOURCE_DIR=$(ECO_SRC) \
		OWN_MUTANTS_SOURCE=$(ECO_SRC)

# Pin table of the integration notes, from the final layout
pin-table: $(PNR_DIR)/final.done
	python3 scripts/pin_table.py --def $(PNR_DIR)/final.def --out doc/pin_table.rst

# Hand-off views
# The views are taken from the routed layout in PNR_DIR and the sign-off run in SIGNOFF_DIR,
# which must be newer than the layout. The timing models are written from the functional
# constraints without the port drivers, so that the top level does not count them twice.
PNR_DIR ?= $(BUILD)/pnr
SIGNOFF_DIR ?= $(BUILD)/signoff/$(TOP)
VIEWS_DIR ?= $(BUILD)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift
LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
STA ?= sta
PYTHON_EXE ?= python3

# The constraint files of one mode, as the sign-off configuration lists them
mode_sdc = $(shell python3 -c 'import tomllib; modes = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb"))["mode"]; \
	print(*[mode["sdc"] for mode in modes if mode["name"] == "$(1)"][0])')

views:
	@echo "== hand-off views of $(PNR_DIR) in $(VIEWS_DIR)"
	@test $(SIGNOFF_DIR)/report.json -nt $(PNR_DIR)/final.def || \
		{ echo "views: no sign-off run of the current layout, run make signoff first" >&2; exit 1; }
	@rm -rf $(VIEWS_DIR)
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "== views: GDS with the L outline"
	@$(PYTHON_EXE) scripts/views_gds.py --gds $(PNR_DIR)/final.gds --def $(PNR_DIR)/final.def \
		--settings flow/settings.tcl --map $(LAYER_MAP) --out $(VIEWS_DIR)/$(TOP).gds \
		> $(VIEWS_DIR)/logs/gds.log 2>&1 || { cat $(VIEWS_DIR)/logs/gds.log; exit 1; }
	@cat $(VIEWS_DIR)/logs/gds.log
	@echo "== views: netlist and parasitics"
	cp $(PNR_DIR)/final.v $(VIEWS_DIR)/$(TOP).v
	@for corner in $(VIEW_CORNERS); do \
		cp $(SIGNOFF_DIR)/parasitics/$$corner.spef $(VIEWS_DIR)/$(TOP)_$$corner.spef; \
	done
	@echo "== views: constraints of each mode"
	@$(foreach mode,$(VIEW_MODES),$(call views_sdc_command,$(mode),$(call mode_sdc,$(mode)));)
	@echo "== views: timing model of each corner"
	@grep -v '^set_driving_cell' $(VIEWS_DIR)/$(TOP)_func.sdc > $(VIEWS_DIR)/logs/$(TOP)_model.sdc
	@$(foreach corner,$(VIEW_CORNERS),$(call views_model_command,$(corner),$(VIEWS_DIR)/logs/$(TOP)_model.sdc);)
	@echo "== views: abstract"
	@$(views_abstract_command)
	@$(PYTHON_EXE) scripts/views_lef.py --lef $(VIEWS_DIR)/$(TOP).lef --def $(PNR_DIR)/final.def \
		--settings flow/settings.tcl > $(VIEWS_DIR)/logs/lef.log 2>&1 || { cat $(VIEWS_DIR)/logs/lef.log; exit 1; }
	@cat $(VIEWS_DIR)/logs/lef.log
	@echo "== views: a neighbour placed in the notch and routed to its pins"
	@VIEWS_NOTCH_DIR=$(VIEWS_DIR)/logs/notch $(call views_run,views_notch,notch)
	@echo "== views: fresh timing sessions on the views alone"
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
		log=$(VIEWS_DIR)/logs/read_$${mode}_$$corner.log; \
		VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
			$(STA) -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/views_read.tcl > $$log 2>&1 \
			|| { tail -20 $$log; exit 1; }; \
		if grep -E '^(Warning|Error)' $$log; then echo "views: warnings or errors in $$log" >&2; exit 1; fi; \
		grep -q "^read: $$mode $$corner done" $$log || { tail -20 $$log; exit 1; }; \
		grep '^read:' $$log | head -1; \
	done; done
	@echo "== views: Liberty arcs against the budgets"
	@python3 scripts/views_liberty.py --views $(VIEWS_DIR) > $(VIEWS_DIR)/logs/liberty.log 2>&1 \
		|| { cat $(VIEWS_DIR)/logs/liberty.log; exit 1; }
	@grep '^liberty:' $(VIEWS_DIR)/logs/liberty.log
	@ls -l $(VIEWS_DIR)

# Hand-off views of release 1.1, from the ECO layout and its sign-off run. Its
# abstract must equal release 1.0's in pins and outline, so the views of 1.0
# are written first where they are missing.
ECO_VIEWS_DIR ?= $(ECO_DIR)/views

eco-views:
	@test -f $(VIEWS_DIR)/$(TOP).lef || $(MAKE) --no-print-directory views
	@$(MAKE) --no-print-directory views PNR_DIR=$(ECO_PNR_DIR) SIGNOFF_DIR=$(BUILD)/signoff/hoist_sync-eco \
		VIEWS_DIR=$(ECO_VIEWS_DIR)
	@echo "== views: abstract of release 1.1 against release 1.0"
	python3 scripts/compare_abstract.py --released $(VIEWS_DIR)/$(TOP).lef --new $(ECO_VIEWS_DIR)/$(TOP).lef
