source flow/settings.tcl
source flow/backend_settings.tcl
source tools/layout.tcl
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
  # Every layer that the block uses is blocked over its whole extent, pins included. The obstructions are
  # then rewritten from the outline, extent and keep-out listed below, so that the keep-out stays open
  # under TopMetal1 and no pin lies under an obstruction of its own layer.
  write_abstract_lef -bloat_occupied_layers $out/microburst_occupied.lef

  set block [ord::get_db_block]
  proc box_json {box} {
    format {[%d, %d, %d, %d]} [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }

  # Keep-out: the only hard placement blockage
  set keepouts [lmap blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} continue
    $blockage getBBox
  }]
  if {[llength $keepouts] != 1} {
    error "views: [llength $keepouts] hard placement blockages, where the keep-out should be the only one"
  }

  set levels [lmap layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    format {"%s": %d} [$layer getName] [$layer getRoutingLevel]
  }]

  set channel [open $out/microburst_shapes.json w]
  puts $channel "{"
  puts $channel "  \"dbu\": [$block getDefUnits],"
  puts $channel "  \"outline\": [box_json [$block getDieArea]],"
  puts $channel "  \"extent\": [box_json [$block getBBox]],"
  puts $channel "  \"keepout\": [box_json [lindex $keepouts 0]],"
  puts $channel "  \"routing_levels\": {[join $levels {, }]}"
  puts $channel "}"
  close $channel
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
    write_mode_constraints $mode $out/$mode.sdc
  }
} else {
  # PARASITICS AND TIMING VIEW
  # The kit's extraction rules are nominal only, and sign-off times the slow corner with 12% more wire
  # capacitance and the fast corner with 12% less. Each corner's SPEF scales its capacitance unit alike.
  set capacitance_unit [dict get {slow 1.12 typ 1 fast 0.88} $view]
  set spef $out/microburst_$view.spef
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
  set channel [open $spef r]
  set text [read $channel]
  close $channel
  set unit_line [string first "\n*C_UNIT 1 PF\n" $text]
  if {$unit_line < 0} {
    error "views: $spef has no line *C_UNIT 1 PF to scale"
  }
  set channel [open $spef w]
  puts -nonewline $channel [string replace $text $unit_line [expr {$unit_line + 13}] \
    "\n*C_UNIT $capacitance_unit PF\n"]
  close $channel
  unset text
  read_spef $spef

  # The view is written from the constraints without the ports' driving cells, which would else be
  # counted into every arc of the model.
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name microburst_$view $out/microburst_$view.lib
}
