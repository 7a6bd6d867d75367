BACKEND_SETTINGS := $(SETTINGS) flow/backend_settings.tcl flow/scenes.tcl tools/layout.tcl
MODE_CONSTRAINTS := constraints/func.sdc constraints/bist.sdc constraints/shift.sdc constraints/mission.sdc \
  constraints/scan.sdc constraints/layout.sdc

.PHONY: clock-tree spares route fill eco gds views

clock-tree: $(BUILD)/clock_tree/clock_tree.odb
spares: $(BUILD)/spares_decap/spares_decap.odb
route: $(BUILD)/route/route.odb
fill: $(BUILD)/fill/final.odb
eco: $(BUILD)/eco_third/eco.odb

# CLOCK TREE, REPAIR AT BOTH CORNERS
$(BUILD)/clock_tree.stamp: $(BUILD)/place/placed.odb flow/clock_tree.tcl $(BACKEND_SETTINGS) $(MODE_CONSTRAINTS) FORCE
	$(call stamp,$(LAYOUT))
$(BUILD)/clock_tree/clock_tree.odb: $(BUILD)/clock_tree.stamp
	$(call run_layout,flow/clock_tree.tcl,$(BUILD)/place/placed.odb)
	grep '^clock tree' $(@D)/log.txt

# SPARE CELLS AND DECAP
$(BUILD)/spares_decap.stamp: $(BUILD)/clock_tree/clock_tree.odb flow/spares_decap.tcl $(BACKEND_SETTINGS) FORCE
	$(call stamp,$(LAYOUT))
$(BUILD)/spares_decap/spares_decap.odb: $(BUILD)/spares_decap.stamp
	$(call run_layout,flow/spares_decap.tcl,$(BUILD)/clock_tree/clock_tree.odb)
	grep -E '^(spares|decap)' $(@D)/log.txt

# GLOBAL AND DETAILED ROUTE
$(BUILD)/route.stamp: $(BUILD)/spares_decap/spares_decap.odb flow/route.tcl $(BACKEND_SETTINGS) $(MODE_CONSTRAINTS) FORCE
	$(call stamp,$(LAYOUT))
$(BUILD)/route/route.odb: $(BUILD)/route.stamp
	$(call run_layout,flow/route.tcl,$(BUILD)/spares_decap/spares_decap.odb)
	grep -E '^(global route|detailed route)' $(@D)/log.txt

# ECO ON THE ROUTED DATABASE
# Three rounds of the same script, each on the routed result of the one before; each pads the clock tree only
# where no pad can overshoot, and makes the latest branches' buffers larger only where that brings them earlier.
$(BUILD)/eco.stamp: $(BUILD)/route/route.odb flow/eco.tcl $(BACKEND_SETTINGS) $(MODE_CONSTRAINTS) FORCE
	$(call stamp,$(LAYOUT))
$(BUILD)/eco/eco.odb: $(BUILD)/eco.stamp
	$(call run_layout,flow/eco.tcl,$(BUILD)/route/route.odb)
	grep '^eco' $(@D)/log.txt
$(BUILD)/eco_second.stamp: $(BUILD)/eco/eco.odb flow/eco.tcl $(BACKEND_SETTINGS) $(MODE_CONSTRAINTS) FORCE
	$(call stamp,$(LAYOUT))
$(BUILD)/eco_second/eco.odb: $(BUILD)/eco_second.stamp
	$(call run_layout,flow/eco.tcl,$(BUILD)/eco/eco.odb)
	grep '^eco' $(@D)/log.txt
$(BUILD)/eco_third.stamp: $(BUILD)/eco_second/eco.odb flow/eco.tcl $(BACKEND_SETTINGS) $(MODE_CONSTRAINTS) FORCE
	$(call stamp,$(LAYOUT))
$(BUILD)/eco_third/eco.odb: $(BUILD)/eco_third.stamp
	$(call run_layout,flow/eco.tcl,$(BUILD)/eco_second/eco.odb)
	grep '^eco' $(@D)/log.txt

# FILLER CELLS, METAL FILL, FINAL DATABASE AND NETLIST
$(BUILD)/fill.stamp: $(BUILD)/eco_third/eco.odb flow/fill.tcl $(BACKEND_SETTINGS) FORCE
	$(call stamp,$(LAYOUT))
$(BUILD)/fill/final.odb: $(BUILD)/fill.stamp
	$(call run_layout,flow/fill.tcl,$(BUILD)/eco_third/eco.odb)
	grep '^fill' $(@D)/log.txt

# GDS
# The kit's cell and memory layouts replace their LEF views; pin names are labelled on the pin datatype too.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
STREAM_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
STREAM_LAYOUTS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
STREAM := klayout -zz -r flow/stream.py -rd top=$(TOP) -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
  -rd "lef_files=$(STREAM_LEFS)" -rd "cell_gds_files=$(STREAM_LAYOUTS)"

# Activ, Metal1 to Metal5 and TopMetal2 fill are drawn into the streamed GDS, tile by tile, up to each layer's
# density target and further where the kit's global or window density would stay below its minimum.
GDS_FILL := klayout -zz -r flow/fill_gds.py -rd top=$(TOP) -rd rules=flow/fill_rules.json

$(BUILD)/gds.stamp: $(BUILD)/fill/final.odb flow/stream.py flow/fill_gds.py flow/fill_rules.json FORCE
	$(call stamp,$(STREAM) $(GDS_FILL))
$(BUILD)/gds/$(TOP).gds: $(BUILD)/gds.stamp
	mkdir -p $(@D)
	$(STREAM) -rd def_file=$(BUILD)/fill/final.def -rd gds_file=$(@D)/$(TOP)_unfilled.gds > $(@D)/log.txt 2>&1 \
	  || { tail $(@D)/log.txt; exit 1; }
	grep '^stream' $(@D)/log.txt
	$(GDS_FILL) -rd def_file=$(BUILD)/fill/final.def -rd input_gds=$(@D)/$(TOP)_unfilled.gds -rd gds_file=$@ \
	  > $(@D)/fill.log 2>&1 || { tail $(@D)/fill.log; exit 1; }
	grep '^fill' $(@D)/fill.log

# HAND-OFF VIEWS
# The views are those of the released layout, FINAL_DIR and FINAL_GDS, which the Makefile names.
# Timing views come from the functional constraints without the ports' driving cells, one corner a session,
# each with its corner's wire capacitance.
VIEW_CORNERS := slow typ fast
$(VIEWS)/func_views.sdc: constraints/func.sdc constraints/mission.sdc constraints/scan.sdc
	mkdir -p $(@D)
	{ sed -e '/^source constraints\/mission.sdc/{r constraints/mission.sdc' -e 'd}' constraints/func.sdc; \
	  cat constraints/scan.sdc; } | grep -v '^set_driving_cell' > $@

define view_rules
$$(VIEWS)/$(1).stamp: $$(FINAL_DIR)/final.odb flow/views.tcl $$(BACKEND_SETTINGS) $$(VIEWS)/func_views.sdc \
  $(2) FORCE
	$$(call stamp,$$(LAYOUT))
$$(VIEWS)/$(1)/$(3): export FLOW_VIEW := $(1)
$$(VIEWS)/$(1)/$(3): export FLOW_SDC := $$(VIEWS)/func_views.sdc
$$(VIEWS)/$(1)/$(3): export FLOW_SPEF := $$(VIEWS)/slow/$$(TOP)_slow.spef
$$(VIEWS)/$(1)/$(3): $$(VIEWS)/$(1).stamp
	$$(call run_layout,flow/views.tcl,$$(FINAL_DIR)/final.odb)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rules,$(corner),,$(TOP)_$(corner).lib)))
$(eval $(call view_rules,lef,,$(TOP)_occupied.lef))
$(eval $(call view_rules,sdc,$(MODE_CONSTRAINTS) $(VIEWS)/slow/$(TOP)_slow.lib,func.sdc))

# The abstract's obstructions are rewritten: the keep-out stays open below TopMetal1, no pin lies under an
# obstruction, and TopMetal2 is blocked where the GDS holds its fill, outside the landing bands.
ABSTRACT := python3 flow/abstract_lef.py --rules flow/fill_rules.json
$(VIEWS)/abstract.stamp: $(VIEWS)/lef/$(TOP)_occupied.lef flow/abstract_lef.py flow/fill_rules.json FORCE
	$(call stamp,$(ABSTRACT))
$(VIEWS)/lef/$(TOP).lef: $(VIEWS)/abstract.stamp
	$(ABSTRACT) --abstract $(@D)/$(TOP)_occupied.lef --shapes $(@D)/$(TOP)_shapes.json --out $@ > $(@D)/abstract.log \
	  || { cat $(@D)/abstract.log; exit 1; }
	grep '^abstract: keep-out' $(@D)/abstract.log

views: $(FINAL_GDS) $(VIEWS)/lef/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(corner)/$(TOP)_$(corner).lib) \
  $(VIEWS)/sdc/func.sdc $(FINAL_DIR)/final.odb
gds: $(BUILD)/gds/$(TOP).gds
