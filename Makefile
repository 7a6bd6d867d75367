TOP := microburst
BUILD := build/flow
RTL ?= rtl/mb_pkg.sv $(filter-out rtl/mb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SETTINGS := flow/settings.tcl
LAYOUT_CONSTRAINTS := constraints/layout.sdc constraints/mission.sdc
STITCHED_CONSTRAINTS := $(LAYOUT_CONSTRAINTS) constraints/scan.sdc

include tools/flow.mk

# RELEASE
# The hand-off views, the sign-off and the checks of the layout read the filled database and its GDS.
FINAL_DIR := $(BUILD)/fill
FINAL_GDS := $(BUILD)/gds/$(TOP).gds
VIEWS := $(BUILD)/views

.PHONY: synth floorplan place ci-flow equivalence picture final-picture early counts feed-points FORCE
FORCE:

synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/floorplan.odb
place: $(BUILD)/place/placed.odb $(BUILD)/place_check/passed
ci-flow: $(BUILD)/flow_check/passed $(BUILD)/floorplan_check/passed $(BUILD)/floorplan_case/passed feed-points \
  $(BUILD)/feed_points_case/passed
equivalence: $(BUILD)/equivalence/passed
picture: $(BUILD)/place/placed.png
counts: $(BUILD)/counts/cell_usage.txt

early: $(BUILD)/place/placed.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/place/placed.def --out build/signoff/early

# STAMPS
# A stage's stamp holds the hashes of its inputs and the command that runs it, and is rewritten only when
# these change, so a stage runs again when the content of an input changes and never for a date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(BUILD)/synth.stamp: $(RTL) tools/synth.tcl $(LAYOUT_CONSTRAINTS) FORCE
	$(call stamp,$(SYNTHESIS) $(TOP) $(RTL))
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth.stamp
	$(run_synthesis)

$(BUILD)/counts.stamp: $(RTL) tools/synth.tcl $(LAYOUT_CONSTRAINTS) FORCE
	$(call stamp,$(SYNTHESIS) $(TOP) $(RTL))
$(BUILD)/counts/cell_usage.txt: $(BUILD)/counts.stamp
	$(run_unit_counts)

# FLOORPLAN, SCAN FLOPS, POWER GRID
$(BUILD)/floorplan.stamp: $(BUILD)/synth/$(TOP).v flow/floorplan.tcl $(SETTINGS) $(LAYOUT_CONSTRAINTS) FORCE
	$(call stamp,$(LAYOUT))
$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan.stamp
	$(call run_layout,flow/floorplan.tcl,$(BUILD)/synth/$(TOP).v)
	grep '^floorplan:' $(@D)/log.txt

$(BUILD)/scan_swap.stamp: $(BUILD)/floorplan/floorplan.odb flow/scan_swap.tcl $(SETTINGS) FORCE
	$(call stamp,$(LAYOUT))
$(BUILD)/scan_swap/scan_swap.odb: $(BUILD)/scan_swap.stamp
	$(call run_layout,flow/scan_swap.tcl,$(BUILD)/floorplan/floorplan.odb)

$(BUILD)/power_grid.stamp: $(BUILD)/scan_swap/scan_swap.odb flow/power_grid.tcl $(SETTINGS) FORCE
	$(call stamp,$(LAYOUT))
$(BUILD)/power_grid/power_grid.odb: $(BUILD)/power_grid.stamp
	$(call run_layout,flow/power_grid.tcl,$(BUILD)/scan_swap/scan_swap.odb)
	grep '^power grid:' $(@D)/log.txt

# PLACEMENT AND SCAN CHAINS
$(BUILD)/global_place.stamp: $(BUILD)/power_grid/power_grid.odb flow/global_place.tcl flow/spines.tcl $(SETTINGS) \
  $(LAYOUT_CONSTRAINTS) FORCE
	$(call stamp,$(LAYOUT))
$(BUILD)/global_place/global_place.odb: $(BUILD)/global_place.stamp
	$(call run_layout,flow/global_place.tcl,$(BUILD)/power_grid/power_grid.odb)

$(BUILD)/scan_stitch.stamp: $(BUILD)/global_place/global_place.odb flow/scan_stitch.tcl $(SETTINGS) FORCE
	$(call stamp,$(LAYOUT))
$(BUILD)/scan_stitch/scan_stitch.odb: $(BUILD)/scan_stitch.stamp
	$(call run_layout,flow/scan_stitch.tcl,$(BUILD)/global_place/global_place.odb)
	grep '^scan chain' $(@D)/log.txt

$(BUILD)/place.stamp: $(BUILD)/scan_stitch/scan_stitch.odb flow/detail_place.tcl flow/spines.tcl $(SETTINGS) \
  $(STITCHED_CONSTRAINTS) FORCE
	$(call stamp,$(LAYOUT))
$(BUILD)/place/placed.odb: $(BUILD)/place.stamp
	$(call run_layout,flow/detail_place.tcl,$(BUILD)/scan_stitch/scan_stitch.odb)
	grep -E '^(worst slack|tns)' $(@D)/log.txt

$(BUILD)/picture.stamp: $(BUILD)/place/placed.odb flow/picture.tcl $(SETTINGS) FORCE
	$(call stamp,$(PICTURE))
$(BUILD)/place/placed.png: $(BUILD)/picture.stamp
	$(call run_picture,$(BUILD)/place/placed.def)

# The released layout, for the documents
$(BUILD)/final_picture.stamp: $(FINAL_DIR)/final.odb flow/picture.tcl $(SETTINGS) FORCE
	$(call stamp,$(PICTURE))
$(FINAL_DIR)/final.png: $(BUILD)/final_picture.stamp
	$(call run_picture,$(FINAL_DIR)/final.def)
final-picture: $(FINAL_DIR)/final.png

# CHECKS
# The flow's own check of constraints, endpoints, macros and supplies after global placement.
$(BUILD)/flow_check.stamp: $(BUILD)/scan_stitch/scan_stitch.odb flow/ci_checks.tcl flow/spines.tcl $(SETTINGS) \
  $(STITCHED_CONSTRAINTS) $(wildcard tb/pending) FORCE
	$(call stamp,$(LAYOUT))
$(BUILD)/flow_check/passed: $(BUILD)/flow_check.stamp
	rm -f $@
	$(call run_layout,flow/ci_checks.tcl,$(BUILD)/scan_stitch/scan_stitch.odb)
	grep '^flow check' $(@D)/log.txt
	touch $@

# Floorplan and scan targets, on the layout after global placement and after detailed placement.
FLOORPLAN_CHECK := python3 scripts/check_floorplan.py --netlist $(BUILD)/synth/$(TOP).v --settings $(SETTINGS)
$(BUILD)/floorplan_check.stamp: $(BUILD)/scan_stitch/scan_stitch.odb scripts/check_floorplan.py $(SETTINGS) FORCE
	$(call stamp,$(FLOORPLAN_CHECK))
$(BUILD)/floorplan_check/passed: $(BUILD)/floorplan_check.stamp
	@mkdir -p $(@D) && rm -f $@
	$(FLOORPLAN_CHECK) --def $(BUILD)/scan_stitch/scan_stitch.def > $(@D)/log.txt || { grep -v '^ok' $(@D)/log.txt; exit 1; }
	tail -1 $(@D)/log.txt && touch $@

$(BUILD)/place_check.stamp: $(BUILD)/place/placed.odb scripts/check_floorplan.py $(SETTINGS) FORCE
	$(call stamp,$(FLOORPLAN_CHECK))
$(BUILD)/place_check/passed: $(BUILD)/place_check.stamp
	@mkdir -p $(@D) && rm -f $@
	$(FLOORPLAN_CHECK) --def $(BUILD)/place/placed.def > $(@D)/log.txt || { grep -v '^ok' $(@D)/log.txt; exit 1; }
	tail -1 $(@D)/log.txt && touch $@

# The same check on a layout with a cell and a wire in the keep-out and macros on the outline must find them.
# On a layout with one used and one unused spare flop, it must take the used one as a register added outside
# the chains only when its output net is named, and must find a named net that no used spare flop drives.
FLOORPLAN_CASE := tests/cases/floorplan_keepout
SPARE_FLOP_CASE := tests/cases/floorplan_spare_flops
$(BUILD)/floorplan_case.stamp: scripts/check_floorplan.py $(SETTINGS) $(wildcard $(FLOORPLAN_CASE)/*) \
  $(wildcard $(SPARE_FLOP_CASE)/*) FORCE
	$(call stamp,$(FLOORPLAN_CASE) $(SPARE_FLOP_CASE))
$(BUILD)/floorplan_case/passed: $(BUILD)/floorplan_case.stamp
	@mkdir -p $(@D) && rm -f $@
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_CASE)/layout.def --netlist $(FLOORPLAN_CASE)/netlist.v \
	  --settings $(SETTINGS) > $(@D)/log.txt; test $$? -eq 1
	grep -q '^FAILED no instance in the keep-out' $(@D)/log.txt
	grep -q '^FAILED no Metal1 to Metal5 shape in the keep-out' $(@D)/log.txt
	grep -q '^FAILED rows and macros keep 0.96 x 3.78 um from the outline: u_accum' $(@D)/log.txt
	python3 scripts/check_floorplan.py --def $(SPARE_FLOP_CASE)/layout.def --netlist $(SPARE_FLOP_CASE)/netlist.v \
	  --settings $(SETTINGS) > $(@D)/spare_unnamed.log; test $$? -eq 1
	grep -q '^FAILED 1 register added .*: spare_0_9 (u_seq.short_frame); not named by --added-outside-chains: spare_0_9$$' \
	  $(@D)/spare_unnamed.log
	python3 scripts/check_floorplan.py --def $(SPARE_FLOP_CASE)/layout.def --netlist $(SPARE_FLOP_CASE)/netlist.v \
	  --settings $(SETTINGS) --added-outside-chains u_seq.short_frame > $(@D)/spare_named.log; test $$? -eq 1
	grep -q '^ok     1 register added by the change outside the chains: spare_0_9 (u_seq.short_frame)$$' \
	  $(@D)/spare_named.log
	python3 scripts/check_floorplan.py --def $(SPARE_FLOP_CASE)/layout.def --netlist $(SPARE_FLOP_CASE)/netlist.v \
	  --settings $(SETTINGS) --added-outside-chains u_seq.short_frame,u_ring.u_core.status_short_frame \
	  > $(@D)/spare_absent.log; test $$? -eq 1
	grep -q '^FAILED 1 register added .*; named and not found on a used spare flop: u_ring.u_core.status_short_frame$$' \
	  $(@D)/spare_absent.log
	@echo "floorplan check fails on $(FLOORPLAN_CASE) and $(SPARE_FLOP_CASE) as it must" && touch $@

# EQUIVALENCE
$(BUILD)/equivalence.stamp: $(BUILD)/scan_stitch/scan_stitch.odb $(BUILD)/synth/$(TOP).v $(RTL) \
  tools/drop_scan_outputs.py tools/flow.mk FORCE
	$(call stamp,$(REFERENCE) $(EQUIVALENCE))
$(BUILD)/equivalence/passed: $(BUILD)/equivalence.stamp
	$(call run_equivalence,$(BUILD)/scan_stitch/$(TOP).v,$(BUILD)/synth/stages)
	touch $@

# OWN SIMULATIONS
include tools/checks.mk

.PHONY: scan-shift reset-x
scan-shift: $(BUILD)/scan_shift/passed $(BUILD)/scan_shift_case/passed
reset-x: $(BUILD)/reset_x/passed $(BUILD)/reset_x_case/passed

# Every chain of the netlist after detailed placement, against the chain lines of the stitching stage.
SCAN_NETLIST := $(BUILD)/place/$(TOP).v
SCAN_CHAINS := $(BUILD)/scan_stitch/log.txt
SCAN_SHIFT_INPUTS := scripts/scan_shift.py tests/scan/scan_shift_tb.sv tests/scan/sg13g2_slgcp_1.v tools/checks.mk
$(BUILD)/scan_shift.stamp: $(BUILD)/place/placed.odb $(SCAN_SHIFT_INPUTS) FORCE
	$(call stamp,$(SCAN_SIMULATOR))
$(BUILD)/scan_shift/passed: $(BUILD)/scan_shift.stamp
	$(call run_scan_shift,$(SCAN_NETLIST),$(SCAN_CHAINS),$(@D))
	touch $@

# The same check on copies of that netlist with a link cut, a flop left out and a flop on the wrong clock.
SCAN_SHIFT_CASE := tests/cases/scan_chain_faults
$(BUILD)/scan_shift_case.stamp: $(BUILD)/place/placed.odb $(SCAN_SHIFT_INPUTS) $(SCAN_SHIFT_CASE)/make_netlist.py FORCE
	$(call stamp,$(SCAN_SIMULATOR))
$(BUILD)/scan_shift_case/passed: $(BUILD)/scan_shift_case.stamp
	@mkdir -p $(@D) && rm -f $@
	$(call run_scan_fault,cut,$(SCAN_NETLIST),$(SCAN_CHAINS),^FAILED chain [0-7] on [a-z_]+: broken)
	$(call run_scan_fault,skip,$(SCAN_NETLIST),$(SCAN_CHAINS),^FAILED chain [0-7] on [a-z_]+: pattern out after)
	$(call run_scan_fault,clock,$(SCAN_NETLIST),$(SCAN_CHAINS),^FAILED chain 7 on ring_clk: broken)
	@echo "scan shift check fails on every fault of $(SCAN_SHIFT_CASE) as it must" && touch $@

# Four-state runs of the RTL and of the synthesized netlist, in functional and in BIST mode.
RESET_X_INPUTS := scripts/reset_x_check.py tests/reset_x/reset_x_tb.sv tools/checks.mk $(MEMORY_MODELS)
$(BUILD)/reset_x.stamp: $(RTL) $(BUILD)/synth/$(TOP).v $(RESET_X_INPUTS) FORCE
	$(call stamp,$(RESET_SIMULATOR))
$(BUILD)/reset_x/passed: $(BUILD)/reset_x.stamp
	@mkdir -p $(@D) && rm -f $@
	$(call run_reset_x,rtl,$(RTL),$(@D)/rtl)
	$(call run_reset_x,netlist,$(BUILD)/synth/$(TOP).v,$(@D)/netlist)
	touch $@

# The same check with the core reset left high must find unknown control outputs.
RESET_X_CASE := tests/cases/reset_x_core_reset_high
$(BUILD)/reset_x_case.stamp: $(RTL) $(RESET_X_INPUTS) $(RESET_X_CASE)/settings.txt FORCE
	$(call stamp,$(RESET_SIMULATOR))
$(BUILD)/reset_x_case/passed: $(BUILD)/reset_x_case.stamp
	$(call run_reset_x_case,$(RESET_X_CASE)/settings.txt,$(@D))
	@echo "reset check fails on $(RESET_X_CASE) as it must" && touch $@

# BANK BENCH
# The unit bench of one accumulator bank (tests/bank) against the specification's bank schedule, on the bank's
# RTL, and on faulty copies of the bank (tests/cases/bank_faults), each of which it must fail.
.PHONY: bank-bench
bank-bench: $(BUILD)/bank_bench/passed $(BUILD)/bank_bench_case/passed
BANK_BENCH_INPUTS := rtl/mb_bank.sv $(BANK_BENCH_SOURCES) $(BANK_BENCH) tools/checks.mk
$(BUILD)/bank_bench.stamp: $(BANK_BENCH_INPUTS) FORCE
	$(call stamp,$(BANK_SIMULATOR) $(BANK_SEEDS))
$(BUILD)/bank_bench/passed: $(BUILD)/bank_bench.stamp
	@mkdir -p $(@D) && rm -f $@
	$(call run_bank_bench,rtl/mb_bank.sv,$(@D)/run)
	touch $@

BANK_CASE := tests/cases/bank_faults
$(BUILD)/bank_bench_case.stamp: $(BANK_BENCH_INPUTS) $(BANK_CASE)/make_rtl.py FORCE
	$(call stamp,$(BANK_SIMULATOR))
$(BUILD)/bank_bench_case/passed: $(BUILD)/bank_bench_case.stamp
	@mkdir -p $(@D) && rm -f $@
	$(call run_bank_fault,carry_lost)
	$(call run_bank_fault,no_skip)
	$(call run_bank_fault,w1_written)
	$(call run_bank_fault,r2_read)
	$(call run_bank_fault,stale_read)
	@echo "bank bench fails on every fault of $(BANK_CASE) as it must" && touch $@

# WINDOW BENCH
# The unit bench of the window pixels and of the position that the projection counts (tests/window), on the
# RTL, and on faulty copies of the ingest or the projection (tests/cases/window_faults), each of which it must
# fail.
.PHONY: window-bench
window-bench: $(BUILD)/window_bench/passed $(BUILD)/window_bench_case/passed
WINDOW_BENCH_INPUTS := rtl/mb_ingest.sv rtl/mb_project.sv $(WINDOW_BENCH_SOURCES) $(WINDOW_BENCH) tools/checks.mk
$(BUILD)/window_bench.stamp: $(WINDOW_BENCH_INPUTS) FORCE
	$(call stamp,$(WINDOW_SIMULATOR) $(WINDOW_SEEDS))
$(BUILD)/window_bench/passed: $(BUILD)/window_bench.stamp
	@mkdir -p $(@D) && rm -f $@
	$(call run_window_bench,rtl,$(@D)/run)
	touch $@

WINDOW_CASE := tests/cases/window_faults
$(BUILD)/window_bench_case.stamp: $(WINDOW_BENCH_INPUTS) $(WINDOW_CASE)/make_rtl.py FORCE
	$(call stamp,$(WINDOW_SIMULATOR))
$(BUILD)/window_bench_case/passed: $(BUILD)/window_bench_case.stamp
	@mkdir -p $(@D) && rm -f $@
	$(call run_window_fault,row_ignores_mark)
	$(call run_window_fault,column_wraps_early)
	$(call run_window_fault,row_stays)
	$(call run_window_fault,mark_one_late)
	$(call run_window_fault,project_end_early)
	$(call run_window_fault,ingest_end_early)
	@echo "window bench fails on every fault of $(WINDOW_CASE) as it must" && touch $@

# MEMORY BENCH
# The unit bench of the single-port memory wrapper (tests/memory), which leaves BIST mode without a reset at
# every stage of the compare pipeline, on the wrapper's RTL, and on copies of the RTL whose BIST activity lacks
# one of the wrapper's BIST registers (tests/cases/gate_faults), each of which it must fail.
.PHONY: memory-bench memory-bench-case
memory-bench: $(BUILD)/memory_bench/passed $(BUILD)/memory_bench_case/passed
memory-bench-case: $(BUILD)/memory_bench_case/passed
MEMORY_BENCH_INPUTS := rtl/mb_sram_1p1024x64.sv $(MEMORY_BENCH_SOURCES) $(MEMORY_BENCH) tools/checks.mk
$(BUILD)/memory_bench.stamp: $(MEMORY_BENCH_INPUTS) FORCE
	$(call stamp,$(MEMORY_SIMULATOR) $(MEMORY_SEEDS))
$(BUILD)/memory_bench/passed: $(BUILD)/memory_bench.stamp
	@mkdir -p $(@D) && rm -f $@
	$(call run_memory_bench,rtl/mb_sram_1p1024x64.sv,$(@D)/run)
	touch $@

$(BUILD)/memory_bench_case.stamp: $(MEMORY_BENCH_INPUTS) tests/cases/gate_faults/make_rtl.py FORCE
	$(call stamp,$(MEMORY_SIMULATOR))
$(BUILD)/memory_bench_case/passed: $(BUILD)/memory_bench_case.stamp
	@mkdir -p $(@D) && rm -f $@
	$(call run_memory_fault,bist_without_q)
	$(call run_memory_fault,bist_without_check_read)
	$(call run_memory_fault,bist_without_check_data)
	$(call run_memory_fault,bist_without_compare_read)
	$(call run_memory_fault,bist_without_compare_data)
	@echo "memory bench fails on every BIST activity fault of tests/cases/gate_faults as it must" && touch $@

# GATE FAULTS
# The RTL's clock gate assertions (units, Clock gates) under the block's bench. The unchanged RTL passes each
# run used here first. Then every copy of the RTL with one wrong gate enable (tests/cases/gate_faults) must fail
# its run with the assertion of that gate. The copies run side by side under make -j.
.PHONY: gate-faults
gate-faults: $(BUILD)/gate_faults/passed
GATE_CASE := tests/cases/gate_faults
GATE_WORKLOAD := +test=workload +case=tremor4
GATE_BIST := +test=bist
GATE_WORKLOAD_FAULTS := first_at_second second_without_valid pending_forward_only read_at_request weight_on_valid2 \
  tap_late spine_flag_kept
GATE_BIST_FAULTS := bist_without_mode
$(BUILD)/gate_faults.stamp: $(RTL) $(GATE_BENCH_SOURCES) $(GATE_CASE)/make_rtl.py tools/checks.mk FORCE
	$(call stamp,$(GATE_SIMULATOR) $(GATE_WORKLOAD) $(GATE_BIST))

$(BUILD)/gate_faults/good_workload/passed: $(BUILD)/gate_faults.stamp
	$(call run_gate_bench,$(GATE_WORKLOAD))
	touch $@

$(BUILD)/gate_faults/good_bist/passed: $(BUILD)/gate_faults.stamp
	$(call run_gate_bench,$(GATE_BIST))
	touch $@

$(GATE_WORKLOAD_FAULTS:%=$(BUILD)/gate_faults/%/passed): $(BUILD)/gate_faults/%/passed: \
  $(BUILD)/gate_faults/good_workload/passed
	$(call run_gate_fault,$*,$(GATE_WORKLOAD))
	touch $@

$(GATE_BIST_FAULTS:%=$(BUILD)/gate_faults/%/passed): $(BUILD)/gate_faults/%/passed: \
  $(BUILD)/gate_faults/good_bist/passed
	$(call run_gate_fault,$*,$(GATE_BIST))
	touch $@

$(BUILD)/gate_faults/passed: $(patsubst %,$(BUILD)/gate_faults/%/passed,$(GATE_WORKLOAD_FAULTS) $(GATE_BIST_FAULTS))
	@echo "the clock gate assertions fail on every fault of $(GATE_CASE) as they must" && touch $@

# ACCESS COUNTS AND POWER BREAKDOWN
# Reads and writes of every memory port in the workload's peak window: the bench's workload run with the
# monitor tests/power/access_counts.sv beside it; the bench, the RTL and the models are unchanged.
# ACCESS_SOURCES is the folder of rtl/, tb/ and tests/cases/ that the run takes: the checkout, or another
# release's sources (release 1.2: ACCESS_SOURCES=build/eco/src of a build of commit 04e6db9, with its tests/).
ACCESS_SOURCES ?= .
ACCESS_RUN ?= +test=workload +case=tremor4
.PHONY: access-counts power-breakdown power-breakdown-case
access-counts:
	$(call run_access_counts,$(ACCESS_SOURCES),$(BUILD)/access_counts)

# Edges of the same window at which each register group of the accumulation unit must load, beside the edges
# at which its unit's clock runs, from the probes of tests/power/load_shares.sv. LOAD_SOURCES is a folder of
# rtl/, tb/ and tests/cases/ as for the access counts. Release 2.0's sources (commit 1729449) also take
# LOAD_UNIT_CLOCKS=1, because their units have no clock ahead of the unit's gate.
LOAD_SOURCES ?= .
LOAD_RUN ?= +test=workload +case=tremor4
LOAD_UNIT_CLOCKS ?=
.PHONY: load-shares load-shares-case
load-shares:
	$(call run_load_shares,$(LOAD_SOURCES),$(BUILD)/load_shares,$(LOAD_UNIT_CLOCKS))

# The load shares pass a small good log, and fail a bench log without the window, a probe log with a line
# that they do not read and one without the crossbar's probe.
LOAD_SHARES := python3 scripts/load_shares.py
LOAD_SHARES_CASE := tests/cases/load_shares_bad
$(BUILD)/load_shares_case.stamp: scripts/load_shares.py scripts/bench_probe.py $(wildcard $(LOAD_SHARES_CASE)/*) FORCE
	$(call stamp,$(LOAD_SHARES))
$(BUILD)/load_shares_case/passed: $(BUILD)/load_shares_case.stamp
	@mkdir -p $(@D) && rm -f $@
	$(call run_load_shares_case,sim,loads,0,^load shares: passed. 8 groups in 52 probe slots$$)
	$(call run_load_shares_case,sim_no_window,loads,1,^FAILED the run prints no FIGURE window_start_ns)
	$(call run_load_shares_case,sim,loads_unparsed,1,^FAILED .*loads_unparsed.log: unparsed line 7: C 57.904$$)
	$(call run_load_shares_case,sim,loads_no_xbar,1,^FAILED no probe of the crossbar taps (0 instances)$$)
	@echo "load shares pass the good case and fail each faulty one as they must" && touch $@
load-shares-case: $(BUILD)/load_shares_case/passed

# $(1) names the bench log, $(2) the probe log, $(3) is the exit status that it must give and $(4) a line that
# its output must hold.
define run_load_shares_case
	$(LOAD_SHARES) --sim-log $(LOAD_SHARES_CASE)/$(1).log --load-log $(LOAD_SHARES_CASE)/$(2).log \
	  > $(@D)/$(1)_$(2).log; test $$? -eq $(3)
	grep '$(4)' $(@D)/$(1)_$(2).log
endef

# Where the power of a sign-off run goes, by unit, by kind and by clock gate, from the power check's
# per-instance table, the run's netlist and the activity that the power was computed with, held to the run's
# own total. POWER_RUN is the sign-off command's folder of that run.
POWER_RUN ?= build/signoff/$(TOP)
POWER_BREAKDOWN := python3 scripts/power_breakdown.py
POWER_TOTAL := python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])'
power-breakdown:
	@mkdir -p $(BUILD)/power_breakdown
	$(POWER_BREAKDOWN) --instances $(POWER_RUN)/power/instances.tsv --netlist $(POWER_RUN)/layout/final.v \
	  --activity $(POWER_RUN)/activity/activity.tcl \
	  --expect-mw "$$($(POWER_TOTAL) $(POWER_RUN)/report.json)" --tables $(BUILD)/power_breakdown/tables.tsv \
	  > $(BUILD)/power_breakdown/log.txt || { cat $(BUILD)/power_breakdown/log.txt; exit 1; }
	cat $(BUILD)/power_breakdown/log.txt

# The breakdown passes a small good table, and fails it against another total, a table with a broken line,
# one with a row whose total is not the sum of its parts, an activity file with a broken line, one without the
# GATE pin of a gate, and a netlist in which a gated clock's buffer hangs off a data input.
POWER_BREAKDOWN_CASE := tests/cases/power_breakdown_bad
$(BUILD)/power_breakdown_case.stamp: scripts/power_breakdown.py $(wildcard $(POWER_BREAKDOWN_CASE)/*) FORCE
	$(call stamp,$(POWER_BREAKDOWN))
$(BUILD)/power_breakdown_case/passed: $(BUILD)/power_breakdown_case.stamp
	@mkdir -p $(@D) && rm -f $@
	$(call run_power_breakdown_case,good,10.0,0,^power breakdown: passed$$)
	$(call run_power_breakdown_case,good,10.1,1,^FAILED total 10.000 mW differs from the expected 10.100 mW)
	$(call run_power_breakdown_case,broken_line,10.0,1,^FAILED unparsed line 4 of)
	$(call run_power_breakdown_case,parts_differ,10.0,1,^FAILED line 5 of .*: hold4 total 0.0006 W is not the sum)
	$(call run_power_breakdown_case,good,10.0,1,^FAILED unparsed line 9 of .*activity_broken,activity_broken_line)
	$(call run_power_breakdown_case,good,10.0,1,^FAILED no activity for the GATE pin of u_cg_readout,activity_no_gate)
	$(call run_power_breakdown_case,good,10.0,1,^FAILED 1 clock pin is reached by no clock,,netlist_unclocked)
	grep '^FAILED BY CLOCK GATE holds 3.100 mW of registers (3) and BY KIND 3.600 mW of sequential .* low' \
	  $(@D)/good_10.0_netlist_unclocked.log
	grep '^FAILED BY CLOCK GATE holds 2.200 mW of tree cells (2) and BY KIND 2.600 mW of clock tree .* low' \
	  $(@D)/good_10.0_netlist_unclocked.log
	@echo "power breakdown passes the good case and fails each faulty one as it must" && touch $@
power-breakdown-case: $(BUILD)/power_breakdown_case/passed

# $(1) names the table, $(2) is the expected total in mW, $(3) the exit status that it must give and $(4) a
# line that its log must hold. $(5) names another activity file than activity.tcl, $(6) another netlist.
define run_power_breakdown_case
	$(POWER_BREAKDOWN) --instances $(POWER_BREAKDOWN_CASE)/$(1).tsv \
	  --netlist $(POWER_BREAKDOWN_CASE)/$(or $(6),netlist).v \
	  --activity $(POWER_BREAKDOWN_CASE)/$(or $(5),activity).tcl \
	  --expect-mw $(2) > $(@D)/$(1)_$(2)$(if $(5),_$(5))$(if $(6),_$(6)).log; test $$? -eq $(3)
	grep '$(4)' $(@D)/$(1)_$(2)$(if $(5),_$(5))$(if $(6),_$(6)).log
endef

# POWER ESTIMATE
# The power of a layout before routing, to judge a change early: a stage's database at the typical corner,
# with wires estimated from the placement and the activity of the bench's workload over its peak window, as
# the RTL's values dumped by window-dump. POWER_DB is the database, the clock tree stage's unless named.
# DUMP_SOURCES is the folder of rtl/, tb/ and tests/cases/ whose bench gives the dump, as for the access
# counts, and must hold the RTL of the database's netlist.
POWER_DB ?= $(BUILD)/clock_tree/clock_tree.odb
DUMP_SOURCES ?= .
DUMP_RUN ?= +test=workload +case=tremor4
.PHONY: window-dump power-estimate
window-dump: $(BUILD)/window_dump/window.vcd

$(BUILD)/window_dump.stamp: $(call access_rtl,$(DUMP_SOURCES)) $(DUMP_SOURCES)/tb/microburst_tb.sv \
  $(addprefix $(DUMP_SOURCES)/,$(MEMORY_MODELS)) $(wildcard $(DUMP_SOURCES)/tests/cases/tremor4/*) \
  tests/scan/sg13g2_slgcp_1.v tests/power/window_dump.sv tools/checks.mk FORCE
	$(call stamp,$(DUMP_SIMULATOR) $(DUMP_RUN) $(abspath $(DUMP_SOURCES)))
$(BUILD)/window_dump/window.vcd: $(BUILD)/window_dump.stamp
	$(call run_window_dump,$(DUMP_SOURCES),$(@D))

POWER_ESTIMATE := $(BUILD)/power_estimate/$(basename $(notdir $(POWER_DB)))
power-estimate: $(POWER_DB) $(BUILD)/window_dump/window.vcd
	$(call run_power_estimate,$(POWER_DB),$(BUILD)/window_dump,$(POWER_ESTIMATE))

# The estimate stops on a copy of the dump without the clock gates' enables and on a window that the dump does
# not start at.
POWER_ESTIMATE_CASE := $(BUILD)/power_estimate_case
.PHONY: power-estimate-case
power-estimate-case: $(POWER_DB) $(BUILD)/window_dump/window.vcd
	rm -rf $(POWER_ESTIMATE_CASE) && mkdir -p $(POWER_ESTIMATE_CASE)/no_enable $(POWER_ESTIMATE_CASE)/late_window
	grep -v ' GATE \$$end$$' $(BUILD)/window_dump/window.vcd > $(POWER_ESTIMATE_CASE)/no_enable/window.vcd
	cp $(BUILD)/window_dump/window.txt $(POWER_ESTIMATE_CASE)/no_enable/
	$(call run_power_estimate_case,$(POWER_DB),$(POWER_ESTIMATE_CASE)/no_enable,\
	  power estimate: the dump holds no enable of clock gate )
	ln -s $(abspath $(BUILD)/window_dump/window.vcd) $(POWER_ESTIMATE_CASE)/late_window/window.vcd
	awk '{ printf "%.1f %s\n", $$1 + 0.1, $$2 }' $(BUILD)/window_dump/window.txt \
	  > $(POWER_ESTIMATE_CASE)/late_window/window.txt
	$(call run_power_estimate_case,$(POWER_DB),$(POWER_ESTIMATE_CASE)/late_window,\
	  power estimate: the dump starts at '#[0-9]+'$(comma) not at the window's start #[0-9]+)
	@echo "power estimate stops on a dump without the gates' enables and on one that misses the window, as it must"

# MODEL
.PHONY: model-check
model-check:
	python3 model/test_model.py
	python3 model/make_cases.py --check

# SIGN-OFF IN CI
# Each run of the sign-off command gets its own folder, since a run empties it first.
SIGNOFF_OUT := build/signoff
.PHONY: ci function-check early-ci
function-check:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_function

early-ci: ci-flow equivalence
	signoff run signoff/$(TOP).toml --early $(BUILD)/scan_stitch/scan_stitch.def --out $(SIGNOFF_OUT)/ci_early

ci: model-check function-check early-ci bank-bench window-bench memory-bench gate-faults power-breakdown-case \
  load-shares-case $(BUILD)/macro_gap_case/passed

# BACK END: clock tree, spare cells and decap, routing, ECO, fill, GDS and hand-off views
include flow/backend.mk

# SIGN-OFF
# The sign-off command in full on the filled GDS, with its figures recorded, then the project's own checks
# of what it does not measure, each beside a case on which it must fail. Every own check runs even when
# another fails, and the target fails if any did.
FINAL_DEF := $(FINAL_DIR)/final.def
FINAL_NETLIST := $(FINAL_DIR)/$(TOP).v
FINAL_SPEF := --spef slow=$(VIEWS)/slow/$(TOP)_slow.spef --spef fast=$(VIEWS)/fast/$(TOP)_fast.spef
LAYOUT_CHECK := $(PYTHON_EXE) scripts/check_layout.py
OWN_CHECKS := final-floorplan final-scan-shift final-cells final-clocks final-gds final-macro-gaps final-abstract \
  final-channel feed-points layout-cases $(BUILD)/macro_gap_case/passed $(BUILD)/floorplan_case/passed \
  $(BUILD)/scan_shift_case/passed reset-x \
  $(BUILD)/abstract_case/passed $(BUILD)/feed_points_case/passed $(BUILD)/fill_margin_case/passed bank-bench window-bench \
  memory-bench gate-faults
.PHONY: signoff own-checks $(filter-out $(BUILD)/%,$(OWN_CHECKS))

signoff: views
	signoff run signoff/$(TOP).toml --record
	$(MAKE) -k own-checks

own-checks: $(OWN_CHECKS)

final-floorplan: views
	$(FLOORPLAN_CHECK) --def $(FINAL_DEF)

final-scan-shift: views
	$(call run_scan_shift,$(FINAL_NETLIST),$(SCAN_CHAINS),$(BUILD)/final_scan_shift)

final-cells: views
	$(LAYOUT_CHECK) cells --def $(FINAL_DEF)

final-clocks: views
	$(LAYOUT_CHECK) clocks --netlist $(FINAL_NETLIST) $(FINAL_SPEF) --jobs 2

# TopMetal2 only as fill and clear of the keep-out and landing bands, TM2.bR, nothing below TopMetal1 in the
# keep-out, and every shape of every layer inside the die.
final-gds: views
	$(LAYOUT_CHECK) gds --gds $(FINAL_GDS) --def $(FINAL_DEF)

# Every gap between two memories within 10 um of each other, cut out of the GDS with 10 um round it, passes
# the kit's main and extra rules. The sign-off's deck takes the kit's memories as black boxes, so it does not
# judge one memory's shapes against another's.
MACRO_GAP_CHECK := python3 scripts/check_macro_gaps.py
final-macro-gaps: views
	$(MACRO_GAP_CHECK) --gds $(FINAL_GDS) --out $(BUILD)/macro_gaps --jobs 4 --parts 2

# The same check passes two of the kit's two-port memories back to back 2.52 um apart, fails them abutted
# and cannot run on one memory alone.
MACRO_GAP_CASES := $(BUILD)/macro_gap_case/layouts
$(BUILD)/macro_gap_case.stamp: scripts/check_macro_gaps.py scripts/macro_gap_cases.py FORCE
	$(call stamp,$(MACRO_GAP_CHECK))
$(BUILD)/macro_gap_case/passed: $(BUILD)/macro_gap_case.stamp
	@mkdir -p $(@D) && rm -f $@
	python3 scripts/macro_gap_cases.py --out $(MACRO_GAP_CASES)
	$(MACRO_GAP_CHECK) --gds $(MACRO_GAP_CASES)/apart.gds --out $(@D)/apart --jobs 1 > $(@D)/apart.log & \
	  $(MACRO_GAP_CHECK) --gds $(MACRO_GAP_CASES)/abutted.gds --out $(@D)/abutted --jobs 1 > $(@D)/abutted.log; \
	  abutted=$$?; wait $$!; apart=$$?; test $$apart -eq 0 && test $$abutted -eq 1
	grep '^macro gap check: passed' $(@D)/apart.log
	grep '^FAILED gap 0 between .*: 0.00 um across, 702.83 um long: .*NW.b ' $(@D)/abutted.log
	$(MACRO_GAP_CHECK) --gds $(MACRO_GAP_CASES)/single.gds --out $(@D)/single > $(@D)/single.log; test $$? -eq 2
	grep '^macro gap check: could not run: no two of the 1 memories lie within 10.0 um' $(@D)/single.log
	@echo "macro gap check passes the memories apart and fails them abutted, as it must" && touch $@

# The abstract read back: every pin and obstruction shape inside the outline, the keep-out open below
# TopMetal1, OVERLAP the outline less the keep-out, TopMetal2 outside the landing bands and the supply pins
# on TopMetal1.
ABSTRACT_CHECK := python3 scripts/check_abstract.py
final-abstract: views
	$(ABSTRACT_CHECK) --lef $(VIEWS)/lef/$(TOP).lef --rules flow/fill_rules.json

# The same check passes a small good abstract, fails each faulty copy of it and cannot run on a polygon.
ABSTRACT_CASE_RULES := tests/cases/abstract_good/fill_rules.json
$(BUILD)/abstract_case.stamp: scripts/check_abstract.py $(wildcard tests/cases/abstract_*/*) FORCE
	$(call stamp,$(ABSTRACT_CHECK))
$(BUILD)/abstract_case/passed: $(BUILD)/abstract_case.stamp
	@mkdir -p $(@D) && rm -f $@
	$(call run_abstract_case,good,0,^abstract check: passed)
	$(call run_abstract_case,metal2_corner,1,^FAILED no obstruction or pin shape below TopMetal1 over the keep-out: Metal2)
	$(call run_abstract_case,pin_corner,1,^FAILED no obstruction or pin shape below TopMetal1 over the keep-out: Metal3)
	$(call run_abstract_case,overlap_rectangle,1,^FAILED OVERLAP is the outline less one north-east rectangle)
	$(call run_abstract_case,topmetal2_band,1,^FAILED TopMetal2 obstruction is the outline less)
	$(call run_abstract_case,supply_metal5,1,^FAILED supply pins .* on TopMetal1 alone: Metal5)
	$(call run_abstract_case,supply_east,1,^FAILED every supply pin has a TopMetal1 shape in the east landing band)
	$(call run_abstract_case,outside,1,^FAILED every pin and obstruction shape lies inside the outline (0 0 1000 700 um): obstruction Metal1)
	$(call run_abstract_case,unparsed,2,^abstract check: could not run: Unparsed)
	@echo "abstract check passes the good case and fails each faulty one as it must" && touch $@

# $(1) names the case, $(2) is the exit status that it must give and $(3) a line that its log must hold.
define run_abstract_case
	$(ABSTRACT_CHECK) --lef tests/cases/abstract_$(1)/microburst.lef --rules $(ABSTRACT_CASE_RULES) \
	  > $(@D)/$(1).log; test $$? -eq $(2)
	grep '$(3)' $(@D)/$(1).log
endef

# The supply sources of the sign-off configuration against the feed points that the power grid stage prints.
FEED_POINTS_CHECK := python3 scripts/check_feed_points.py
feed-points: $(BUILD)/power_grid/power_grid.odb
	$(FEED_POINTS_CHECK) --log $(BUILD)/power_grid/log.txt --config signoff/$(TOP).toml

# The same check passes a good log, fails one with a moved feed point and cannot run on a log that lacks a
# net or holds a line that it does not read.
FEED_POINTS_CASE_CONFIG := tests/cases/feed_points_good/microburst.toml
$(BUILD)/feed_points_case.stamp: scripts/check_feed_points.py $(wildcard tests/cases/feed_points_*/*) FORCE
	$(call stamp,$(FEED_POINTS_CHECK))
$(BUILD)/feed_points_case/passed: $(BUILD)/feed_points_case.stamp
	@mkdir -p $(@D) && rm -f $@
	$(call run_feed_points_case,good,0,^feed point check: passed)
	$(call run_feed_points_case,moved,1,^FAILED VDD: feed point TopMetal1 (2415, 880.74) of the power grid is not a sign-off source)
	$(call run_feed_points_case,missing_net,2,^feed point check: could not run: CannotRun: no feed point line of VSS)
	$(call run_feed_points_case,unparsed,2,^feed point check: could not run: CannotRun: unparsed line)
	@echo "feed point check passes the good case and fails each faulty one as it must" && touch $@

# $(1) names the case, $(2) is the exit status that it must give and $(3) a line that its log must hold.
define run_feed_points_case
	$(FEED_POINTS_CHECK) --log tests/cases/feed_points_$(1)/log.txt --config $(FEED_POINTS_CASE_CONFIG) \
	  > $(@D)/$(1).log; test $$? -eq $(2)
	grep '$(3)' $(@D)/$(1).log
endef

# The routed channel's busiest row keeps the least free margin at which it has been seen to route, 31 tracks,
# and 40 for a metal-only ECO (specification, Spines and channels). Asked for more tracks than the row has,
# the same check must fail.
CHANNEL_CHECK = CHANNEL_DB=$(FINAL_DIR)/final.odb CHANNEL_LEAST_FREE=$(1) $(LAYOUT) scripts/channel_tracks.tcl
final-channel: views
	@mkdir -p $(BUILD)/channel
	$(call CHANNEL_CHECK,71) > $(BUILD)/channel/log.txt || { grep -E '^(FAILED|channel check)' $(BUILD)/channel/log.txt; exit 1; }
	grep -E '^(vertical layers|crossings: [0-9]+ conn|channel check)' $(BUILD)/channel/log.txt
	$(call CHANNEL_CHECK,1000) > $(BUILD)/channel/case.log; test $$? -eq 1
	grep '^FAILED channel: [0-9]* free tracks at the busiest row, fewer than 1000$$' $(BUILD)/channel/case.log
	@echo "channel check fails when asked for more tracks than the row keeps, as it must"

# The GDS stage's own Activ window check must stop a layout that keeps less than its margin: here the
# final layout's unfilled GDS against a margin of 20 points.
$(BUILD)/fill_margin_case/passed: $(FINAL_GDS) flow/fill_gds.py flow/fill_rules.json
	@mkdir -p $(@D) && rm -f $@
	python3 -c 'import json, sys; rules = json.load(open("flow/fill_rules.json")); \
	  rules["layers"]["Activ"]["window_least_margin"] = 0.20; json.dump(rules, open(sys.argv[1], "w"))' $(@D)/rules.json
	klayout -zz -r flow/fill_gds.py -rd top=$(TOP) -rd rules=$(@D)/rules.json -rd def_file=$(FINAL_DEF) \
	  -rd input_gds=$(BUILD)/gds/$(TOP)_unfilled.gds -rd gds_file=$(@D)/$(TOP).gds > $(@D)/log.txt 2>&1; test $$? -ne 0
	grep '^fill: Activ, lowest window .* is below 45.0%' $(@D)/log.txt
	test ! -e $(@D)/$(TOP).gds
	@echo "fill stage stops on an Activ window under its margin, as it must" && touch $@

layout-cases: views
	$(PYTHON_EXE) scripts/check_layout_cases.py --out $(BUILD)/layout_cases --netlist $(FINAL_NETLIST) $(FINAL_SPEF) --jobs 2
