FLOW_THREADS ?= 4
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# COMMANDS
SYNTHESIS := FLOW_THREADS=$(FLOW_THREADS) gatesyn
LAYOUT := laypnr -exit -no_splash -threads $(FLOW_THREADS)
REFERENCE := gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out
EQUIVALENCE := eqcheck
PICTURE := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash

# SYNTHESIS
# Flat netlist with the stages that guide the equivalence check.
define run_synthesis
	rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTHESIS) --run-record $(@D)/run.json tools/synth.tcl $(TOP) $(@D) constraints/layout.sdc $(RTL) \
	  > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }
	grep -E 'FLOW-040|FLOW-046' $(@D)/log.txt
endef

# Every module kept, for the cell count of each unit.
define run_unit_counts
	rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_KEEP_MODULES=1 $(SYNTHESIS) tools/synth.tcl $(TOP) $(@D) constraints/layout.sdc $(RTL) \
	  > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }
endef

# LAYOUT
# $(1) is the stage's script and $(2) its input, a netlist or the database of the stage before.
define run_layout
	mkdir -p $(@D)
	FLOW_IN=$(2) FLOW_NETLIST=$(2) FLOW_OUT=$(@D) $(LAYOUT) -log $(@D)/log.txt $(1) > /dev/null \
	  || { tail -30 $(@D)/log.txt; exit 1; }
endef

define run_picture
	FLOW_DEF=$(1) FLOW_IMAGE=$@ $(PICTURE) flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail $(@D)/picture.log; exit 1; }
	test -s $@
endef

# EQUIVALENCE
# The last netlist of the layout against the RTL, from both resets held for four clocks, with the scan
# outputs taken off both and the scan enable held low. Where the reference finds an x in the RTL (a read
# past the end of an array), the netlist may give any value there. The checker reads no input through a
# link or in its own folder, so it runs in the build folder's real path with its inputs one level below.
define run_equivalence
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(REFERENCE) --findings $(@D)/in/ref.found -o $(@D)/in/ref.v $(RTL) > $(@D)/reference.log 2>&1 \
	  || { tail $(@D)/reference.log; exit 1; }
	python3 tools/drop_scan_outputs.py $(1) $(@D)/in/netlist.v
	cp -r $(2) $(@D)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(grep -q '^x ' $(@D)/in/ref.found && echo dont_care || echo free)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "hints: ['in/stages']"; \
	  echo "reset: {rst_n: 0, ring_rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: 900"; } > $(@D)/job.yaml
	cd "$$(realpath $(@D))" && $(EQUIVALENCE) --config job.yaml > log.txt 2>&1 || { tail -5 log.txt; exit 1; }
	grep Verdict $(@D)/log.txt
endef
comma := ,

# POWER ESTIMATE
# $(1) is the database, $(2) the folder of the window's dump and $(3) the work folder.
define run_power_estimate
	rm -rf $(3) && mkdir -p $(3)
	FLOW_IN=$(1) FLOW_OUT=$(3) FLOW_VCD=$(2)/window.vcd FLOW_WINDOW="$$(cat $(2)/window.txt)" \
	  $(LAYOUT) -log $(3)/log.txt flow/power_estimate.tcl > /dev/null || { tail -30 $(3)/log.txt; exit 1; }
	grep '^power estimate' $(3)/log.txt
endef

# $(1) is the database, $(2) the folder of a faulty dump, which the estimate must refuse, and $(3) a line that
# its log must hold.
define run_power_estimate_case
	FLOW_IN=$(1) FLOW_OUT=$(2) FLOW_VCD=$(2)/window.vcd FLOW_WINDOW="$$(cat $(2)/window.txt)" \
	  $(LAYOUT) -log $(2)/log.txt flow/power_estimate.tcl > /dev/null; test $$? -ne 0
	grep -E "$(strip $(3))" $(2)/log.txt
endef
