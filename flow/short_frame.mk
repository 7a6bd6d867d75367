# The RTL, bench and model of release 1.2 are a patch on a copy of release 1.1's sources, which stay frozen so
# that make rebuilds release 1.1's layout from them. The copy's design file names the copy.
ECO_PATCH := eco/short_frame.patch
ECO_SOURCES := $(ECO)/src
ECO_RTL := $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(RTL))
RESPIN := build/respin
RELEASE_DIGEST := eco/release_1.1.digest

.PHONY: eco-sources respin-synth respin-ci respin-early respin-reset-x

$(ECO)/sources.stamp: $(ECO_PATCH) $(RTL) $(wildcard tb/*.sv tb/models/*.sv model/*.py) design.json FORCE
	$(call stamp,patch -p1)
$(ECO_SOURCES)/design.json: $(ECO)/sources.stamp
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model design.json $(ECO_SOURCES)/
	ln -s $(CURDIR)/tests $(ECO_SOURCES)/tests
	patch -p1 -s -d $(ECO_SOURCES) < $(ECO_PATCH)
	sed -i -e 's#"rtl/#"$(ECO_SOURCES)/rtl/#' -e 's#"tb/#"$(ECO_SOURCES)/tb/#' -e 's#"model/#"$(ECO_SOURCES)/model/#' $@
$(ECO_RTL): $(ECO_SOURCES)/design.json ;
eco-sources: $(ECO_SOURCES)/design.json

# THE NEXT RESPIN
# The changed RTL goes through synthesis and the flow up to global placement in a build folder of its own,
# so that a full layout of it stays buildable. Its synthesis is also the netlist that sign-off's equivalence
# check compares with the changed layout.
ifneq ($(BUILD),$(RESPIN))
RESPIN_MAKE := $(MAKE) --no-print-directory BUILD=$(RESPIN) RTL="$(ECO_RTL)"
$(RESPIN)/synth/$(TOP).v: $(ECO_SOURCES)/design.json FORCE
	$(RESPIN_MAKE) $@
respin-synth: $(RESPIN)/synth/$(TOP).v
respin-ci: $(ECO_SOURCES)/design.json
	$(RESPIN_MAKE) ci-flow equivalence
respin-early: respin-ci
	signoff run signoff/$(TOP)_eco.toml --early $(RESPIN)/scan_stitch/scan_stitch.def --out $(SIGNOFF_OUT)/ci_early
respin-reset-x: $(ECO_SOURCES)/design.json
	$(RESPIN_MAKE) $(RESPIN)/reset_x/passed $(RESPIN)/reset_x_case/passed
endif

# RELEASE 1.1 AS RELEASED
# The rebuilt GDS of release 1.1 must equal the released one, layer by layer, before the change is made on it.
$(BUILD)/release_digest.stamp: $(BUILD)/gds/$(TOP).gds $(RELEASE_DIGEST) scripts/gds_digest.py FORCE
	$(call stamp,$(GDS_DIGEST))
$(BUILD)/release_digest/passed: $(BUILD)/release_digest.stamp
	@mkdir -p $(@D) && rm -f $@
	$(GDS_DIGEST) compare --gds $(BUILD)/gds/$(TOP).gds --top $(TOP) --digest $(RELEASE_DIGEST) > $(@D)/log.txt \
	  || { cat $(@D)/log.txt; exit 1; }
	tail -1 $(@D)/log.txt && touch $@

# THE CHANGE
$(ECO)/layout.stamp: $(BUILD)/fill/final.odb $(BUILD)/release_digest/passed flow/eco_short_frame.tcl \
  $(BACKEND_SETTINGS) $(MODE_CONSTRAINTS) FORCE
	$(call stamp,$(LAYOUT))
$(FINAL_DIR)/final.odb: $(ECO)/layout.stamp
	$(call run_layout,flow/eco_short_frame.tcl,$(BUILD)/fill/final.odb)
	grep '^eco short frame' $(@D)/log.txt

# The changed database is streamed as release 1.1's was. Every fill shape of release 1.1 is kept but the metal
# fill that a new or moved wire now reaches.
ECO_FILL := klayout -zz -r flow/eco_fill_gds.py -rd top=$(TOP) -rd rules=flow/fill_rules.json
$(ECO)/gds.stamp: $(FINAL_DIR)/final.odb $(BUILD)/gds/$(TOP).gds flow/stream.py flow/eco_fill_gds.py \
  flow/fill_rules.json FORCE
	$(call stamp,$(STREAM) $(ECO_FILL))
$(FINAL_GDS): $(ECO)/gds.stamp
	mkdir -p $(@D)
	$(STREAM) -rd def_file=$(FINAL_DIR)/final.def -rd gds_file=$(@D)/$(TOP)_unfilled.gds > $(@D)/log.txt 2>&1 \
	  || { tail $(@D)/log.txt; exit 1; }
	grep '^stream' $(@D)/log.txt
	$(ECO_FILL) -rd base=$(BUILD)/gds/$(TOP).gds -rd base_unfilled=$(BUILD)/gds/$(TOP)_unfilled.gds \
	  -rd input_gds=$(@D)/$(TOP)_unfilled.gds -rd gds_file=$@ > $(@D)/fill.log 2>&1 || { tail $(@D)/fill.log; exit 1; }
	grep '^eco fill' $(@D)/fill.log
