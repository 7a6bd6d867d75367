source flow/settings.tcl
source flow/backend_settings.tcl
set out $::env(FLOW_OUT)
set view $::env(FLOW_VIEW)
set_thread_count $layout_threads

# One corner a session, so that each timing view has its own corner's delays alone.
set corner_libs [dict create slow $slow_libs fast $fast_libs typ [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib]]
set libs [expr {[dict exists $corner_libs $view] ? [dict get $corner_libs $view] : $slow_libs}]
foreach lib $libs { read_liberty $lib }
read_db $::env(FLOW_IN)
source $platform/setRC.tcl
set ::clock_tree_built 1

if {$view eq "lef"} {
  # ABSTRACT
  # Every layer that the block uses is blocked over its whole area, pins and supplies aside.
  write_abstract_lef -bloat_occupied_layers $out/microburst.lef
} elseif {$view eq "sdc"} {
  # CONSTRAINTS BY MODE
  # Each mode's constraints as read on the final layout, so that the port budgets hold the reference
  # register that the tree's mean arrival picks; the slow corner's parasitics are read first.
  read_spef -name extracted $::env(FLOW_SPEF)
  foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs -spef extracted
    read_sdc -mode $mode constraints/$mode.sdc
    read_sdc -mode $mode constraints/scan.sdc
    set_propagated_clock [all_clocks]
    write_sdc -mode $mode $out/$mode.sdc
  }
} else {
  # PARASITICS AND TIMING VIEW
  # The view is written from the constraints without the ports' driving cells, which would else be
  # counted into every arc of the model.
  extract_parasitics -ext_model_file $rc_rules
  write_spef $out/microburst_$view.spef
  read_spef $out/microburst_$view.spef
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name microburst_$view $out/microburst_$view.lib
}
