# Release 1.3: a metal-only revision of release 1.2. The function changes in the
# estimator's miss limit and the revision byte, drawn with the spare cells and
# revision ties of the routed release 1.2 database.

-include tools/rel13.mk

R13_DIR := $(BUILD)/rel13
R13_SRC := $(R13_DIR)/src
R13_DESIGN := rel13/design.json
R13_PATCHES := $(sort $(wildcard rel13/patches/*.patch))
R13_SYNTH_DIR := $(R13_DIR)/synth
R13_NETLIST := $(R13_SYNTH_DIR)/$(TOP).v
R13_PNR_DIR := $(R13_DIR)/pnr
R13_SIGNOFF_CONFIG := signoff/hoist_sync_rel13.toml
R13_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R13_DESIGN)"))["files"]))')
R13_SIM_MODELS = $(filter-out $(wildcard tb/models/*.v),$(SIM_MODELS)) $(wildcard $(R13_SRC)/tb/models/*.v)

.PHONY: rel13-src rel13-synth rel13-route rel13-gds rel13-equiv rel13-mask-list rel13-mask-list-selftest \
	rel13-ownchecks rel13-spares-selftest rel13-sim-4state rel13-views rel13-picture own-spares-used own-scan-selftest

# Sources: release 1.2's sources, patched again for release 1.3
$(R13_DIR)/src.stamp: $(R12_DIR)/src.done FORCE
	@$(STAMP) $@ $(R12_DIR)/src.done $(R13_PATCHES) $(R13_DESIGN)

$(R13_DIR)/src.done: $(R13_DIR)/src.stamp
	@rm -f $@
	@echo "== release 1.3 sources in $(R13_SRC)"
	@rm -rf $(R13_SRC)
	@mkdir -p $(R13_DIR)
	@cp -R $(R12_SRC) $(R13_SRC)
	@rm -f $(R13_SRC)/design.json
	@for patch in $(R13_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(R13_SRC) < $$patch \
			|| { echo "rel13-src: FAIL, $$patch does not apply to $(R13_SRC)" >&2; exit 1; }; \
	done
	@sed 's|$(R13_SRC)/||g' $(R13_DESIGN) > $(R13_SRC)/design.json
	@echo "== test cases of the release 1.3 model"
	@cd $(R13_SRC) && python3 model/gen_cases.py
	@cp $< $@

rel13-src: $(R13_DIR)/src.done
	@echo "== $(R13_SRC): sources of release 1.3, patched with $(notdir $(R13_PATCHES))"

# Synthesis of the patched RTL, for the sign-off's equivalence
$(R13_SYNTH_DIR)/synth.stamp: $(R13_DIR)/src.done FORCE
	@$(STAMP) $@ $(R13_RTL_FILES) $(FUNC_SDC) $(SYNTH_INPUTS) -- LAGS=$(LAGS) $(R13_RTL_FILES)

$(R13_NETLIST): private SYNTH_DIR := $(R13_SYNTH_DIR)
$(R13_NETLIST): private RTL_FILES := $(R13_RTL_FILES)
$(R13_NETLIST): $(R13_SYNTH_DIR)/synth.stamp
	@echo "== synthesis of release 1.3 into $(R13_SYNTH_DIR)"
	@mkdir -p $(R13_SYNTH_DIR)
	@$(SYNTH_COMMAND)
	@scripts/cell_count.py $@ $(addprefix --lib ,$(SLOW_LIBS)) --summary $(R13_SYNTH_DIR)/cells.summary > /dev/null

rel13-synth: $(R13_NETLIST)
	@awk '{ printf "%-24s %s\n", $$1, $$2 }' $(R13_SYNTH_DIR)/cells.summary

# Metal-only patch of release 1.2's final layout, in its own folder
R13_STAGE_INPUTS := flow/settings.tcl flow/common.tcl rel12/settings.tcl rel13/settings.tcl tools/metal_patch.tcl $(FUNC_SDC) \
	$(PNR_SHIFT_SDC) tools/rel13.mk

$(R13_PNR_DIR)/metal_eco.stamp: $(R12_PNR_DIR)/final.done FORCE
	@$(STAMP) $@ rel13/metal_eco.tcl $(R13_STAGE_INPUTS) $(R12_PNR_DIR)/final.def

$(R13_PNR_DIR)/metal_eco.done: $(R13_PNR_DIR)/metal_eco.stamp
	@echo "== release 1.3 metal patch of the release 1.2 layout"
	@mkdir -p $(R13_PNR_DIR)
	@$(call r13_run,rel13/metal_eco.tcl,$(R13_PNR_DIR),metal_eco)
	@echo "== release 1.3 splice of the routed nets into the release 1.2 layout"
	@python3 scripts/splice_nets.py --start $(R12_PNR_DIR)/final.def --patch $(R13_PNR_DIR)/patch.def \
		--routed $(R13_PNR_DIR)/patch_route.def --changed $(R13_PNR_DIR)/changed_nets.txt \
		--branches $(R13_PNR_DIR)/branches.txt --out $(R13_PNR_DIR)/final.def
	@cp $< $@

$(R13_PNR_DIR)/final.stamp: $(R13_PNR_DIR)/metal_eco.done FORCE
	@$(STAMP) $@ $< rel13/final.tcl $(R13_STAGE_INPUTS) scripts/splice_nets.py

$(R13_PNR_DIR)/final.done: $(R13_PNR_DIR)/final.stamp
	@echo "== release 1.3 final reports and views"
	@cp $(R12_PNR_DIR)/sources_VDD.csv $(R12_PNR_DIR)/sources_VSS.csv $(R13_PNR_DIR)/
	@$(call r13_run,rel13/final.tcl,$(R13_PNR_DIR),final)
	@cat $(R13_PNR_DIR)/reports/final13.rpt
	@cp $< $@

# Stream the final layout and draw it
$(R13_PNR_DIR)/gds.stamp: $(R13_PNR_DIR)/final.done FORCE
	@$(STAMP) $@ $< flow/merge_gds.py

$(R13_PNR_DIR)/final.gds: $(R13_PNR_DIR)/gds.stamp
	@echo "== GDS merge of the release 1.3 layout"
	@$(KLAYOUT) -zz -r flow/merge_gds.py -rd results=$(R13_PNR_DIR) > $(R13_PNR_DIR)/logs/gds.log 2>&1 \
		|| { tail -30 $(R13_PNR_DIR)/logs/gds.log; exit 1; }
	@tail -3 $(R13_PNR_DIR)/logs/gds.log

rel13-route: $(R13_PNR_DIR)/final.done

rel13-gds: $(R13_PNR_DIR)/final.gds
	@echo "== release 1.3 layout: $(R13_PNR_DIR)/final.gds"

# Equivalence of the final netlist with the release 1.3 RTL
rel13-equiv: private SYNTH_DIR := $(R13_SYNTH_DIR)
rel13-equiv: private RTL_FILES := $(R13_RTL_FILES)
rel13-equiv: $(R13_PNR_DIR)/final.done $(R13_NETLIST)
	@echo "== equivalence of the release 1.3 final netlist with its RTL"
	$(call equiv_command,$(R13_DIR)/equiv/final,$(R13_PNR_DIR)/final.v,1)

# Mask list: the layers that differ from release 1.2, none of them a base layer
# or one that the frozen table holds
R13_MASK_LIST = $(PYTHON_EXE) scripts/mask_list.py --frozen signoff/hoist_sync_rel13.frozen.toml \
	--lyp $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --threads $(R13_THREADS)

rel13-mask-list: $(R13_PNR_DIR)/final.gds $(R12_PNR_DIR)/final.gds
	@mkdir -p $(R13_DIR)/own
	@$(R13_MASK_LIST) --before $(R12_PNR_DIR)/final.gds --after $(R13_PNR_DIR)/final.gds --top $(TOP) \
		2>&1 | tee $(R13_DIR)/own/mask_list.log; exit $${PIPESTATUS[0]}

rel13-mask-list-selftest:
	tests/scripts/mask_list_bad.sh

# Project checks of release 1.3. Its placement is release 1.2's final one, so
# the placed utilization is not measured again. The spare check takes the used
# spares, and the scan check's self-test runs on the 1.3 netlist.
R13_SPARE_CHECK = python3 scripts/check_spares.py --settings rel12/settings.tcl --revision 0x03 --used
R13_OWN_STEPS := $(filter-out own-utilization-placed,$(OWN_STEPS)) own-spares-used own-scan-selftest

own-spares-used:
	@echo "== spare cells of $(OWN_FINAL_DEF), used spares included"
	@mkdir -p $(OWN_DIR)
	@$(R13_SPARE_CHECK) --def $(OWN_FINAL_DEF) 2>&1 | tee $(OWN_DIR)/$@.log

own-scan-selftest:
	@echo "== scan shift check on a broken chain of $(OWN_FINAL_NETLIST)"
	@mkdir -p $(OWN_DIR)
	@tests/scripts/scan_shift_bad.sh $(OWN_FINAL_NETLIST) $(OWN_SOURCE_DIR) $(OWN_DIR)/bad_scan 2>&1 \
		| tee $(OWN_DIR)/$@.log

rel13-ownchecks:
	@$(MAKE) --no-print-directory ownchecks OWN_STEPS="$(R13_OWN_STEPS)" OWN_DIR=$(R13_DIR)/own \
		OWN_LAYOUT_DIR=$(R13_PNR_DIR) OWN_START_DEF=$(R12_PRE_DIR)/floorplan.def \
		OWN_NETLIST=$(R13_NETLIST) OWN_SOURCE_DIR=$(R13_SRC) OWN_MUTANTS_SOURCE=$(R13_SRC) \
		OWN_BROADCAST_RECORD=doc/broadcast_record_1.2.rst

# The spare check against spoiled copies of the final layout
rel13-spares-selftest:
	tests/scripts/spares_bad.sh $(R13_PNR_DIR)/final.def rel12/settings.tcl 0x03 --used

# Four-state runs of the release 1.3 bench, with its own cell models
rel13-sim-4state: $(R13_DIR)/src.done
	@$(MAKE) --no-print-directory sim-4state DESIGN_JSON=$(R13_DESIGN) SIM4_DIR=$(R13_DIR)/sim4 \
		SIM_MODELS="$(R13_SIM_MODELS)"

# Hand-off views of release 1.3, with its abstract held to release 1.2's
R13_VIEWS_DIR ?= $(R13_DIR)/views

rel13-views:
	@test -f $(R12_VIEWS_DIR)/$(TOP).lef || $(MAKE) --no-print-directory rel12-views
	@$(MAKE) --no-print-directory views PNR_DIR=$(R13_PNR_DIR) SIGNOFF_DIR=$(BUILD)/signoff/hoist_sync-rel13 \
		VIEWS_DIR=$(R13_VIEWS_DIR)
	@echo "== views: abstract of release 1.3 against release 1.2"
	python3 scripts/compare_abstract.py --released $(R12_VIEWS_DIR)/$(TOP).lef --new $(R13_VIEWS_DIR)/$(TOP).lef

# Pictures of the used spares and the new wires, committed as doc/layout_1.3.png
# (the whole die) and doc/layout_1.3_patch.png (the patch's window)
rel13-picture: $(R13_PNR_DIR)/final.done scripts/revision_picture.py
	@echo "== pictures of the metal revision: doc/layout_1.3.png, doc/layout_1.3_patch.png"
	@$(KLAYOUT) -zz -r scripts/revision_picture.py -rd before=$(R12_PNR_DIR)/final.def \
		-rd after=$(R13_PNR_DIR)/final.def -rd changed=$(R13_PNR_DIR)/changed_nets.txt -rd settings=flow/settings.tcl \
		-rd out=doc/layout_1.3.png -rd window_out=doc/layout_1.3_patch.png -rd width=1200 \
		> $(R13_PNR_DIR)/logs/revision_picture.log 2>&1 || { tail -20 $(R13_PNR_DIR)/logs/revision_picture.log; exit 1; }
	@grep '^revision picture:' $(R13_PNR_DIR)/logs/revision_picture.log
