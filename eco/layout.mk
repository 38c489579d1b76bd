# Release 1.1 ECO on the routed layout of release 1.0

-include tools/eco.mk

ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_STAGE_INPUTS := flow/settings.tcl flow/common.tcl eco/settings.tcl $(FUNC_SDC) $(ECO_TOOL_INPUTS)
ECO_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach kind,$(SRAM_KINDS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(kind)_c2_bm_bist.lef)

.PHONY: eco-synth eco-patch eco-route eco-gds eco-equiv eco-picture

# Synthesize the patched RTL as release 1.0 was
$(ECO_SYNTH_DIR)/synth.stamp: $(ECO_DIR)/src.done FORCE
	@$(STAMP) $@ $(ECO_RTL_FILES) $(FUNC_SDC) $(SYNTH_INPUTS) -- LAGS=$(LAGS) $(ECO_RTL_FILES)

$(ECO_NETLIST): private SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_NETLIST): private RTL_FILES := $(ECO_RTL_FILES)
$(ECO_NETLIST): $(ECO_SYNTH_DIR)/synth.stamp
	@echo "== synthesis of the patched RTL into $(ECO_SYNTH_DIR)"
	@mkdir -p $(ECO_SYNTH_DIR)
	@$(SYNTH_COMMAND)
	@scripts/cell_count.py $@ $(addprefix --lib ,$(SLOW_LIBS)) --summary $(ECO_SYNTH_DIR)/cells.summary > /dev/null

eco-synth: $(ECO_NETLIST)
	@awk '{ printf "%-24s %s\n", $$1, $$2 }' $(ECO_SYNTH_DIR)/cells.summary

# Find the changed registers and copy their fan-in cones from the new netlist
$(ECO_PATCH_DIR)/patch.stamp: $(NETLIST) $(ECO_NETLIST) $(PNR_DIR)/final.done FORCE
	@$(STAMP) $@ $(NETLIST) $(ECO_NETLIST) $(PNR_DIR)/final.v $(ECO_TOOL_INPUTS) eco/netlist_patch.py

$(ECO_PATCH_DIR)/patch.tcl: $(ECO_PATCH_DIR)/patch.stamp
	@echo "== functional patch of $(NETLIST) towards $(ECO_NETLIST)"
	@$(call eco_patch_run,$(ECO_PATCH_DIR))
	@python3 eco/netlist_patch.py --base $(ECO_PATCH_DIR)/base.v --patched $(ECO_PATCH_DIR)/patched.v \
		--new $(ECO_NETLIST) --layout $(PNR_DIR)/final.v $(addprefix --lef ,$(ECO_LEF)) --out $@ --report $(ECO_PATCH_DIR)/patch.rpt

eco-patch: $(ECO_PATCH_DIR)/patch.tcl
	@head -1 $(ECO_PATCH_DIR)/patch.rpt

# Each stage hashes its script, its inputs and the stamp of the stage before it
define eco_stage
$(ECO_PNR_DIR)/$(1).stamp: $(3) FORCE
	@$$(STAMP) $$@ $(2) $(ECO_STAGE_INPUTS) $(3)

$(ECO_PNR_DIR)/$(1).done: $(ECO_PNR_DIR)/$(1).stamp
	@echo "== ECO stage $(1)"
	@$$(call eco_run,$(2),$(1))
	@cp $$< $$@
endef

$(eval $(call eco_stage,patch,eco/patch.tcl,$(PNR_DIR)/final.done $(ECO_PATCH_DIR)/patch.tcl))
$(eval $(call eco_stage,eco,eco/route.tcl,$(ECO_PNR_DIR)/patch.done))
$(eval $(call eco_stage,antennas,flow/antennas.tcl,$(ECO_PNR_DIR)/eco.done))
$(eval $(call eco_stage,fill,flow/fill.tcl,$(ECO_PNR_DIR)/antennas.done))
$(eval $(call eco_stage,final,flow/final.tcl,$(ECO_PNR_DIR)/fill.done))

eco-route: $(ECO_PNR_DIR)/final.done

# Stream the ECO layout and draw it
$(ECO_PNR_DIR)/gds.stamp: $(ECO_PNR_DIR)/final.done FORCE
	@$(STAMP) $@ $< flow/merge_gds.py

$(ECO_PNR_DIR)/final.gds: $(ECO_PNR_DIR)/gds.stamp
	@echo "== GDS merge of the ECO layout"
	@$(KLAYOUT) -zz -r flow/merge_gds.py -rd results=$(ECO_PNR_DIR) > $(ECO_PNR_DIR)/logs/gds.log 2>&1 \
		|| { tail -30 $(ECO_PNR_DIR)/logs/gds.log; exit 1; }
	@tail -3 $(ECO_PNR_DIR)/logs/gds.log

$(ECO_PNR_DIR)/final.png: $(ECO_PNR_DIR)/final.done flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(ECO_PNR_DIR) PICTURE_STAGE=final $(OPENROAD) -no_init -exit flow/picture.tcl \
		> $(ECO_PNR_DIR)/logs/picture_final.log 2>&1 || { tail -20 $(ECO_PNR_DIR)/logs/picture_final.log; exit 1; }

# Picture of the ECO cells on the layout, committed as doc/layout_1.1.png
eco-picture: $(ECO_PNR_DIR)/final.done scripts/eco_picture.py
	@echo "== picture of the ECO cells: doc/layout_1.1.png"
	@$(KLAYOUT) -zz -r scripts/eco_picture.py -rd start=$(PNR_DIR)/final.def -rd eco=$(ECO_PNR_DIR)/final.def \
		-rd added=$(ECO_PNR_DIR)/reports/patch_cells.txt -rd settings=flow/settings.tcl \
		-rd out=doc/layout_1.1.png -rd width=1200 > $(ECO_PNR_DIR)/logs/eco_picture.log 2>&1 \
		|| { tail -20 $(ECO_PNR_DIR)/logs/eco_picture.log; exit 1; }
	@grep '^eco picture:' $(ECO_PNR_DIR)/logs/eco_picture.log

eco-gds: $(ECO_PNR_DIR)/final.gds $(ECO_PNR_DIR)/final.png
	@echo "== ECO layout: $(ECO_PNR_DIR)/final.gds"
	@grep -E '^(cells added|register inputs|dead cells|nets to route)' $(ECO_PNR_DIR)/reports/patch.rpt

# Equivalence of the ECO netlist with the patched RTL
eco-equiv: private SYNTH_DIR := $(ECO_SYNTH_DIR)
eco-equiv: private RTL_FILES := $(ECO_RTL_FILES)
eco-equiv: $(ECO_PNR_DIR)/final.done
	@echo "== equivalence of the ECO netlist with the patched RTL"
	$(call equiv_command,$(ECO_DIR)/equiv,$(ECO_PNR_DIR)/final.v,1)
