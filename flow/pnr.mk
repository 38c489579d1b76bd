# Layout stages

PNR_DIR ?= $(BUILD)/pnr
PNR_STAGES := scan_swap floorplan macros pins power_grid global_place scan_stitch place \
	cts shift_hold global_route detailed_route eco antennas fill final
PNR_PLACED_DEF := $(PNR_DIR)/place.def
PNR_PLACED_NETLIST := $(PNR_DIR)/place.v
PNR_FINAL_NETLIST := $(PNR_DIR)/final.v
PNR_GDS := $(PNR_DIR)/final.gds
PNR_SHIFT_SDC := constraints/hoist_sync_shift.sdc
PNR_COMMON := flow/common.tcl $(FUNC_SDC) $(PNR_INPUTS)
PNR_SECTIONS := Run:Kit:Floorplan:Macros:Pins:Scan:Power grid:Placement:Clock tree:Routing:Final
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --start-def $(PNR_DIR)/floorplan.def --def $(PNR_PLACED_DEF) --settings flow/settings.tcl --self-test

# Print the settings of the named sections, for the stamps
settings_of = awk -v sections='$(PNR_SECTIONS)' -v wanted='$(1)' \
	'BEGIN { split(sections, all, ":"); for (i in all) known["\# " all[i]] = 1; split(wanted, keep, ":") } \
	$$0 in known { on = 0; for (i in keep) if ($$0 == "\# " keep[i]) on = 1 } on' flow/settings.tcl

# Each stage hashes its script, its own settings and the stamp of the stage
# before it, so a change reruns the flow from the first stage that it touches.
define pnr_stage
$(PNR_DIR)/$(1).stamp: $(2) FORCE
	@$$(STAMP) $$@ flow/$(1).tcl $(PNR_COMMON) $(2) -- "$$$$($$(call settings_of,$(3)))"

$(PNR_DIR)/$(1).done: $(PNR_DIR)/$(1).stamp
	@echo "== layout stage $(1)"
	@$$(call pnr_run,$(1))
	@cp $$< $$@
endef

$(eval $(call pnr_stage,scan_swap,$(NETLIST),Run:Kit:Scan))
$(eval $(call pnr_stage,floorplan,$(PNR_DIR)/scan_swap.done,Floorplan:Pins))
$(eval $(call pnr_stage,macros,$(PNR_DIR)/floorplan.done,Floorplan:Macros))
$(eval $(call pnr_stage,pins,$(PNR_DIR)/macros.done,Floorplan:Pins))
$(eval $(call pnr_stage,power_grid,$(PNR_DIR)/pins.done,Power grid))
$(eval $(call pnr_stage,global_place,$(PNR_DIR)/power_grid.done,Placement))
$(eval $(call pnr_stage,scan_stitch,$(PNR_DIR)/global_place.done,Scan))
$(eval $(call pnr_stage,place,$(PNR_DIR)/scan_stitch.done,Placement))
$(eval $(call pnr_stage,cts,$(PNR_DIR)/place.done,Clock tree))
$(eval $(call pnr_stage,shift_hold,$(PNR_DIR)/cts.done $(PNR_SHIFT_SDC),Clock tree))
$(eval $(call pnr_stage,global_route,$(PNR_DIR)/shift_hold.done,Routing))
$(eval $(call pnr_stage,detailed_route,$(PNR_DIR)/global_route.done,Routing))
$(eval $(call pnr_stage,eco,$(PNR_DIR)/detailed_route.done,Clock tree:Routing:Final))
$(eval $(call pnr_stage,antennas,$(PNR_DIR)/eco.done,Routing))
$(eval $(call pnr_stage,fill,$(PNR_DIR)/antennas.done,Routing))
$(eval $(call pnr_stage,final,$(PNR_DIR)/fill.done,Final))

# Stream the final layout with the cells' and SRAMs' own GDS
$(PNR_DIR)/gds.stamp: $(PNR_DIR)/final.done FORCE
	@$(STAMP) $@ $< flow/merge_gds.py

$(PNR_GDS): $(PNR_DIR)/gds.stamp
	@echo "== GDS merge"
	@$(KLAYOUT) -zz -r flow/merge_gds.py -rd results=$(PNR_DIR) > $(PNR_DIR)/logs/gds.log 2>&1 \
		|| { tail -30 $(PNR_DIR)/logs/gds.log; exit 1; }
	@tail -3 $(PNR_DIR)/logs/gds.log

# Draw the placed and the final layout
$(PNR_DIR)/%.png: $(PNR_DIR)/%.done flow/picture.tcl
	@echo "== picture of $*"
	@QT_QPA_PLATFORM=offscreen \
		RESULTS_DIR=$(PNR_DIR) PICTURE_STAGE=$* $(OPENROAD) -no_init -exit flow/picture.tcl \
		> $(PNR_DIR)/logs/picture_$*.log 2>&1 || { tail -20 $(PNR_DIR)/logs/picture_$*.log; exit 1; }

# Draw the small picture of the README from the final layout
readme-picture: $(PNR_DIR)/final.done flow/picture.tcl
	@echo "== README picture doc/layout.png"
	@QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(PNR_DIR) PICTURE_STAGE=final PICTURE_WIDTH=480 \
		PICTURE_FILE=doc/layout.png $(OPENROAD) -no_init -exit flow/picture.tcl \
		> $(PNR_DIR)/logs/picture_readme.log 2>&1 || { tail -20 $(PNR_DIR)/logs/picture_readme.log; exit 1; }

.PHONY: place route gds pnr-pictures floorplan-check readme-picture
place: $(PNR_DIR)/place.done
	@echo "== placed: $(PNR_PLACED_DEF)"
	@cat $(PNR_DIR)/reports/floorplan.rpt

route: $(PNR_DIR)/final.done

gds: $(PNR_GDS) $(PNR_DIR)/final.png
	@echo "== layout: $(PNR_GDS)"

pnr-pictures: $(PNR_DIR)/place.png $(PNR_DIR)/final.png

floorplan-check: $(PNR_DIR)/place.done
	$(FLOORPLAN_CHECK)
