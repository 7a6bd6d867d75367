CHECK_THREADS ?= $(FLOW_THREADS)
CELL_LIBERTY := $(firstword $(SLOW_LIBS))
KIT_CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
MEMORY_MODELS := tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv

# COMMANDS
# Poppy runs in four states, so every flop starts unknown. The scan bench takes cell models made from the
# library's functions, whose flops take their new value only after every clock branch has risen; the reset
# bench takes the kit's own models, whose unknown resets stay unknown, without their timing blocks.
SCAN_SIMULATOR := poppy sim --top scan_shift_tb --seed 1 --threads $(CHECK_THREADS)
RESET_SIMULATOR := poppy sim --top reset_x_tb -nospecify --seed 1 --threads $(CHECK_THREADS)

# $(1) is the netlist, $(2) the log of the stitching stage with its chain lines, $(3) the work folder.
scan_shift_command = python3 scripts/scan_shift.py --netlist $(1) --chains $(2) --liberty $(CELL_LIBERTY) \
  --models tests/scan/sg13g2_slgcp_1.v $(MEMORY_MODELS) --bench tests/scan/scan_shift_tb.sv --work $(3) \
  --simulator '$(SCAN_SIMULATOR)'

# $(1) names the design, $(2) lists its files in order, $(3) is the work folder.
reset_x_command = python3 scripts/reset_x_check.py --label $(1) --design $(2) \
  --models $(KIT_CELL_MODELS) $(MEMORY_MODELS) --bench tests/reset_x/reset_x_tb.sv --work $(3) \
  --simulator '$(RESET_SIMULATOR)'

# SCAN SHIFT
define run_scan_shift
	rm -rf $(3) && mkdir -p $(3)
	$(call scan_shift_command,$(1),$(2),$(3)) > $(3)/log.txt || { grep -v '^ok' $(3)/log.txt; exit 1; }
	tail -1 $(3)/log.txt
endef

# A copy of the netlist with one fault ($(1): cut, skip or clock) must fail on exactly one chain, with a
# line that matches $(4).
define run_scan_fault
	rm -rf $(@D)/$(1) && mkdir -p $(@D)/$(1)
	python3 tests/cases/scan_chain_faults/make_netlist.py --fault $(1) --netlist $(2) --out $(@D)/$(1)/netlist.v
	$(call scan_shift_command,$(@D)/$(1)/netlist.v,$(3),$(@D)/$(1)/run) > $(@D)/$(1)/log.txt; test $$? -eq 1
	grep -E '$(4)' $(@D)/$(1)/log.txt
	test "$$(grep -c '^FAILED chain' $(@D)/$(1)/log.txt)" -eq 1
endef

# RESET
define run_reset_x
	rm -rf $(3) && mkdir -p $(3)
	$(call reset_x_command,$(1),$(2),$(3)) > $(3)/log.txt || { grep -v '^ok' $(3)/log.txt; exit 1; }
	cat $(3)/log.txt
endef

# The RTL with the bench settings of $(1) must show an unknown control output in both modes.
define run_reset_x_case
	rm -rf $(2) && mkdir -p $(2)
	$(call reset_x_command,rtl,$(RTL),$(2)) --settings $(1) > $(2)/log.txt; test $$? -eq 1
	grep -E '^FAILED rtl func: [a-z_]+ unknown' $(2)/log.txt
	grep -E '^FAILED rtl bist: [a-z_]+ unknown' $(2)/log.txt
endef

# ACCESS COUNTS
# The bench's workload run with tests/power/access_counts.sv compiled after it: a probe bound into each memory
# model counts its port's accesses, and the bench's own clock frames the cycles. The clock gate takes the scan
# check's model. $(1) is the folder of the sources (rtl/, tb/ and the bench's data, tests/cases/), in which the
# bench runs; $(2) is the work folder.
ACCESS_SIMULATOR := poppy sim --top microburst_tb --top mb_access_counts --timescale 1ns/1ps --seed 1 \
  --threads $(CHECK_THREADS)
access_rtl = $(1)/rtl/mb_pkg.sv $(filter-out $(1)/rtl/mb_pkg.sv,$(sort $(wildcard $(1)/rtl/*.sv)))

define run_access_counts
	rm -rf $(2) && mkdir -p $(2)
	python3 scripts/access_counts.py --design $(call access_rtl,$(1)) \
	  --models tests/scan/sg13g2_slgcp_1.v $(addprefix $(1)/,$(MEMORY_MODELS)) --bench $(1)/tb/microburst_tb.sv \
	  --monitor tests/power/access_counts.sv --run '$(ACCESS_RUN)' --cwd $(1) --work $(2) \
	  --simulator '$(ACCESS_SIMULATOR)' > $(2)/log.txt || { cat $(2)/log.txt; exit 1; }
	cat $(2)/log.txt
endef

# LOAD SHARES
# The bench's workload run with tests/power/load_shares.sv compiled after it: probes bound into the banks, their
# memory wrappers, the scatter, the crossbar and the sequencer log at every edge whether each register group
# must load. $(1) is the folder of the sources, in which the bench runs, and $(2) the work folder. A non-empty
# $(3) takes the sources as release 2.0's, whose units see only their gated clocks.
LOAD_SIMULATOR := poppy sim --top microburst_tb --top mb_load_shares --timescale 1ns/1ps --seed 1 --threads 1

define run_load_shares
	rm -rf $(2) && mkdir -p $(2)
	python3 scripts/load_shares.py --design $(call access_rtl,$(1)) \
	  --models tests/scan/sg13g2_slgcp_1.v $(addprefix $(1)/,$(MEMORY_MODELS)) --bench $(1)/tb/microburst_tb.sv \
	  --probe tests/power/load_shares.sv --run '$(LOAD_RUN)' --cwd $(1) --work $(2) $(if $(3),--unit-clocks) \
	  --simulator '$(LOAD_SIMULATOR)$(if $(3), +define+LOAD_SHARES_UNIT_CLOCKS)' > $(2)/log.txt \
	  || { cat $(2)/log.txt; exit 1; }
	cat $(2)/log.txt
endef

# BANK BENCH
# The unit bench of one accumulator bank takes the bank, its memory wrapper and the macro model, whose package
# counts the macro's accesses. Each seed draws other random frames.
BANK_SIMULATOR := poppy sim --top bank_tb --threads 1
BANK_SEEDS := 1 2 3
BANK_BENCH_SOURCES := rtl/mb_pkg.sv tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv rtl/mb_sram_1p1024x64.sv \
  rtl/mb_clock_gate.sv tests/scan/sg13g2_slgcp_1.v
BANK_BENCH := tests/bank/bank_tb.sv

# $(1) is the bank's source, $(2) the work folder. Every seed must pass; the summary of each is shown.
define run_bank_bench
	rm -rf $(2) && mkdir -p $(2)
	for seed in $(BANK_SEEDS); do \
	  $(BANK_SIMULATOR) --seed $$seed $(BANK_BENCH_SOURCES) $(1) $(BANK_BENCH) > $(2)/seed_$$seed.txt 2>&1 \
	    || { grep -v '^frame' $(2)/seed_$$seed.txt | tail -40; echo "bank bench failed with seed $$seed"; exit 1; }; \
	  echo "seed $$seed:" && grep '^bank' $(2)/seed_$$seed.txt; \
	done
endef

# A copy of the bank with fault $(1) (tests/cases/bank_faults) must make the bench fail, with a line that shows
# the fault.
define run_bank_fault
	rm -rf $(@D)/$(1) && mkdir -p $(@D)/$(1)
	python3 tests/cases/bank_faults/make_rtl.py --fault $(1) --rtl rtl/mb_bank.sv --out $(@D)/$(1)/mb_bank.sv
	$(BANK_SIMULATOR) --seed 1 $(BANK_BENCH_SOURCES) $(@D)/$(1)/mb_bank.sv $(BANK_BENCH) > $(@D)/$(1)/log.txt 2>&1; \
	  test $$? -ne 0
	grep -m 2 -E "$$(python3 tests/cases/bank_faults/make_rtl.py --fault $(1) --pattern)" $(@D)/$(1)/log.txt
	grep -E '^bank bench: [0-9]+ checks, [1-9][0-9]* errors' $(@D)/$(1)/log.txt
endef

# WINDOW BENCH
# The unit bench of the window takes the ingest and the projection, their memory wrappers and both macro models,
# whose order MEMORY_MODELS keeps. Each seed draws other frames, cuts and resets.
WINDOW_SIMULATOR := poppy sim --top window_tb --threads 1
WINDOW_SEEDS := 1 2 3
WINDOW_BENCH_SOURCES := rtl/mb_pkg.sv $(MEMORY_MODELS) rtl/mb_sram_1p1024x64.sv rtl/mb_sram_2p256x32.sv \
  rtl/mb_clock_gate.sv tests/scan/sg13g2_slgcp_1.v
WINDOW_BENCH := tests/window/window_tb.sv

# $(1) is the folder that holds mb_ingest.sv and mb_project.sv, $(2) the work folder. A seed passes on exit
# status 0 and a last line of BENCH PASS; the summary of each is shown.
define run_window_bench
	rm -rf $(2) && mkdir -p $(2)
	for seed in $(WINDOW_SEEDS); do \
	  $(WINDOW_SIMULATOR) --seed $$seed $(WINDOW_BENCH_SOURCES) $(1)/mb_ingest.sv $(1)/mb_project.sv \
	    $(WINDOW_BENCH) > $(2)/seed_$$seed.txt 2>&1 && tail -1 $(2)/seed_$$seed.txt | grep -qx 'BENCH PASS' \
	    || { grep -v '^frame' $(2)/seed_$$seed.txt | tail -40; echo "window bench failed with seed $$seed"; exit 1; }; \
	  echo "seed $$seed:" && grep -E '^window bench: [0-9]+ checks' $(2)/seed_$$seed.txt; \
	done
endef

# A copy of the two units with fault $(1) (tests/cases/window_faults) must make the bench fail, with a line that
# shows the fault.
define run_window_fault
	rm -rf $(@D)/$(1) && mkdir -p $(@D)/$(1)
	python3 tests/cases/window_faults/make_rtl.py --fault $(1) --rtl rtl --out $(@D)/$(1)
	$(WINDOW_SIMULATOR) --seed 1 $(WINDOW_BENCH_SOURCES) $(@D)/$(1)/mb_ingest.sv $(@D)/$(1)/mb_project.sv \
	  $(WINDOW_BENCH) > $(@D)/$(1)/log.txt 2>&1; test $$? -ne 0
	grep -m 2 -E "$$(python3 tests/cases/window_faults/make_rtl.py --fault $(1) --pattern)" $(@D)/$(1)/log.txt
	grep -E '^window bench: [0-9]+ checks, [1-9][0-9]* errors' $(@D)/$(1)/log.txt
	grep -qx 'BENCH FAIL' $(@D)/$(1)/log.txt
endef

# MEMORY BENCH
# The unit bench of the single-port memory wrapper takes the wrapper, the unit's clock gate with the scan check's
# cell model, and the macro model with its fault hook. Each seed draws other data, addresses and clock stops.
MEMORY_SIMULATOR := poppy sim --top memory_tb --threads 1
MEMORY_SEEDS := 1 2 3
MEMORY_BENCH_SOURCES := rtl/mb_pkg.sv tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv rtl/mb_clock_gate.sv \
  tests/scan/sg13g2_slgcp_1.v
MEMORY_BENCH := tests/memory/memory_tb.sv

# $(1) is the wrapper's source, $(2) the work folder. A seed passes on exit status 0 and a last line of
# BENCH PASS; the summary of each is shown.
define run_memory_bench
	rm -rf $(2) && mkdir -p $(2)
	for seed in $(MEMORY_SEEDS); do \
	  $(MEMORY_SIMULATOR) --seed $$seed $(MEMORY_BENCH_SOURCES) $(1) $(MEMORY_BENCH) > $(2)/seed_$$seed.txt 2>&1 \
	    && tail -1 $(2)/seed_$$seed.txt | grep -qx 'BENCH PASS' \
	    || { grep -v '^exit' $(2)/seed_$$seed.txt | tail -40; echo "memory bench failed with seed $$seed"; exit 1; }; \
	  echo "seed $$seed:" && grep -E '^memory bench: [0-9]+ checks' $(2)/seed_$$seed.txt || exit 1; \
	done
endef

# A copy of the RTL with the BIST activity fault $(1) (tests/cases/gate_faults) must make the bench fail, with
# the wrapper's gate assertion among the failed ones and errors of the bench's own. The simulator prints the
# failing assertion's scope on the line after its report.
define run_memory_fault
	rm -rf $(@D)/$(1) && mkdir -p $(@D)/$(1)
	python3 tests/cases/gate_faults/make_rtl.py --fault $(1) --rtl rtl --out $(@D)/$(1)/rtl
	python3 tests/cases/gate_faults/make_rtl.py --fault $(1) --pattern > $(@D)/$(1)/pattern.txt
	$(MEMORY_SIMULATOR) --seed 1 $(MEMORY_BENCH_SOURCES) $(@D)/$(1)/rtl/mb_sram_1p1024x64.sv $(MEMORY_BENCH) \
	  > $(@D)/$(1)/log.txt 2>&1; test $$? -ne 0
	grep -A 1 '\[ProcAssertFail\]' $(@D)/$(1)/log.txt | grep -m 2 -E -f $(@D)/$(1)/pattern.txt
	grep -E '^memory bench: [0-9]+ checks, [1-9][0-9]* errors' $(@D)/$(1)/log.txt
	grep -qx 'BENCH FAIL' $(@D)/$(1)/log.txt
endef

# GATE FAULTS
# The block's bench, run in the checkout, where it reads its case data from tests/cases/. Only the RTL's files
# change between the good run and the faulty copies.
GATE_SIMULATOR := poppy sim --top microburst_tb --timescale 1ns/1ps --seed 1 --threads 1
GATE_BENCH_SOURCES := tests/scan/sg13g2_slgcp_1.v $(MEMORY_MODELS) tb/microburst_tb.sv

# $(1) holds the run's plusargs. The unchanged RTL passes on exit status 0 and a last line of BENCH PASS.
define run_gate_bench
	rm -rf $(@D) && mkdir -p $(@D)
	$(GATE_SIMULATOR) $(RTL) $(GATE_BENCH_SOURCES) $(1) > $(@D)/log.txt 2>&1 \
	  && tail -1 $(@D)/log.txt | grep -qx 'BENCH PASS' \
	  || { tail -40 $(@D)/log.txt; echo "the bench run $(1) failed on the unchanged RTL"; exit 1; }
	grep -E '^[a-z_]+: [0-9]+ checks, 0 errors' $(@D)/log.txt
endef

# A copy of the RTL with fault $(1) (tests/cases/gate_faults) must fail the bench run $(2), and the assertion
# that the fault's pattern names must be among the failed ones. The simulator prints the failing assertion's
# scope on the line after its report.
define run_gate_fault
	rm -rf $(@D) && mkdir -p $(@D)
	python3 tests/cases/gate_faults/make_rtl.py --fault $(1) --rtl rtl --out $(@D)/rtl
	python3 tests/cases/gate_faults/make_rtl.py --fault $(1) --pattern > $(@D)/pattern.txt
	$(GATE_SIMULATOR) $(addprefix $(@D)/,$(RTL)) $(GATE_BENCH_SOURCES) $(2) > $(@D)/log.txt 2>&1; test $$? -ne 0
	grep -A 1 '\[ProcAssertFail\]' $(@D)/log.txt | grep -m 2 -E -f $(@D)/pattern.txt
endef

# WINDOW DUMP
# The bench prints the workload's peak window only after the burst, so the run is made twice with one seed:
# the first finds the window, and the second, with tests/power/window_dump.sv beside the bench, dumps the
# block's values over it and must print the same window. Arrays are dumped too, because the readout's buffer
# and the divider's stages are registers of the layout. The clock gate takes the scan check's model. $(1) is
# the folder of the sources (rtl/, tb/ and tests/cases/), in which the bench runs, and $(2) the work folder.
DUMP_SIMULATOR := poppy sim --timescale 1ns/1ps --seed 1 --threads 1 +vcd_arrays
dump_sources = $(abspath $(call access_rtl,$(1)) tests/scan/sg13g2_slgcp_1.v $(addprefix $(1)/,$(MEMORY_MODELS)) \
  $(1)/tb/microburst_tb.sv)

define run_window_dump
	rm -rf $(2) && mkdir -p $(2)
	cd $(1) && $(DUMP_SIMULATOR) --top microburst_tb $(call dump_sources,$(1)) $(DUMP_RUN) \
	  > $(abspath $(2))/bench.log 2>&1 && tail -1 $(abspath $(2))/bench.log | grep -qx 'BENCH PASS' \
	  || { tail -20 $(abspath $(2))/bench.log; echo "the bench run $(DUMP_RUN) failed"; exit 1; }
	grep -E '^FIGURE window_(start|end)_ns ' $(2)/bench.log > $(2)/bench_window.txt \
	  || { echo "the bench run $(DUMP_RUN) prints no window"; exit 1; }
	awk '{ print $$3 }' $(2)/bench_window.txt | paste -s -d ' ' - > $(2)/window.txt
	test "$$(wc -w < $(2)/window.txt)" -eq 2 || { echo "the bench run $(DUMP_RUN) prints one bound of its window"; exit 1; }
	cd $(1) && $(DUMP_SIMULATOR) --top microburst_tb --top mb_window_dump $(call dump_sources,$(1)) \
	  $(abspath tests/power/window_dump.sv) $(DUMP_RUN) +dump_file=$(abspath $(2))/window.vcd \
	  +dump_start_ns=$$(cut -d ' ' -f 1 $(abspath $(2))/window.txt) \
	  +dump_end_ns=$$(cut -d ' ' -f 2 $(abspath $(2))/window.txt) \
	  > $(abspath $(2))/dump.log 2>&1 && tail -1 $(abspath $(2))/dump.log | grep -qx 'BENCH PASS' \
	  || { tail -20 $(abspath $(2))/dump.log; echo "the dump run $(DUMP_RUN) failed"; exit 1; }
	grep -E '^FIGURE window_(start|end)_ns ' $(2)/dump.log | cmp -s - $(2)/bench_window.txt \
	  || { echo "the dump run's window differs from the first run's"; exit 1; }
	test "$$(grep -E '^DUMP (start|end)_ns ' $(2)/dump.log | awk '{ print $$3 }' | paste -s -d ' ' -)" = \
	  "$$(cat $(2)/window.txt)" || { echo "the dump does not span the window $$(cat $(2)/window.txt) ns"; exit 1; }
	@echo "window dump: $$(sed 's/ / to /' $(2)/window.txt) ns, $$(du -h $(2)/window.vcd | cut -f 1) in $(2)/window.vcd"
endef
