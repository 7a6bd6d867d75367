set top [lindex $argv 0]
set out [lindex $argv 1]
set sdc [lindex $argv 2]
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# LIBRARIES
# Cells first, since the first library sets the units; macros after them.
set_thread_count $threads
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# The clock gate wrapper instantiates the kit's gating cell, which the library marks dont_use.
unset_dont_use sg13g2_slgcp_1
# Delay cells are for hold repair in layout, and latches have no scan twin.
set_dont_use {sg13g2_dlygate4sd* sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_sighold}

# REGISTERS
# Every register of the RTL keeps its name and its polarity, so the equivalence check and the
# sign-off's register comparison pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# A run for the cell count of each unit keeps every module.
if {[info exists ::env(SYNTH_KEEP_MODULES)]} {
  set_keep_hierarchy -all
}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$top.v
