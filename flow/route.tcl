source flow/settings.tcl
source flow/backend_settings.tcl
source tools/layout.tcl
source flow/scenes.tcl
set out $::env(FLOW_OUT)
set_thread_count $layout_threads

load_corners
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
load_modes
source $platform/setRC.tcl

# GLOBAL ROUTE
# Signals and clocks route on Metal2 to Metal5; Metal1 carries only the cells' own pins and rails. Routes keep
# to the tracks. Where the tracks cannot carry the wires, the router otherwise lays the upper layers off them at
# the least pitch that their rules allow: every Metal4 wire of the vertical channel then lay at 0.415 um steps
# instead of on the 0.48 um tracks, so that 187 wires blocked 221 tracks and left gaps that no wire on the
# grid can take, and the channel kept 69 free tracks at its busiest row (run R38). Kept to the tracks, the
# same netlist and placement kept 95 with 9 gcells over capacity instead of 10 (run R39).
set_routing_layers -signal $bottom_signal_layer-$top_signal_layer -clock $bottom_signal_layer-$top_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route {*}$route_track_options -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
set overflow [llength [regexp -all -inline -line {^violation type} [read [set report [open $out/congestion.rpt]]]]]
close $report
puts "global route: $overflow gcells over capacity"
if {$overflow > $most_global_route_overflow} {
  error "global route: $overflow gcells over capacity, more than $most_global_route_overflow"
}

estimate_parasitics -global_routing
report_scenes "global route, before repair"

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Legalizing the hold buffers in the crossbar's region, 92% full, can move a lane's multiplier cells far enough
# to undo the setup repair (run R23: +0.77 ns before, -0.32 ns after), so setup is repaired once more on the
# legal placement.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental {*}$route_track_options

# ANTENNAS
# Diodes go beside the gates of long nets now, so that the detailed route keeps clear of them.
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement -verbose
global_connect
puts "global route: [check_antennas] nets over the antenna rules after repair"

estimate_parasitics -global_routing
report_scenes "global route"
report_checks -path_delay max -group_path_count 20 -format end > $out/global_route_endpoints.txt
write_db $out/global_route.odb

# JUDGEMENT AT GLOBAL ROUTE
# Detailed routing starts only when the global routes are within the overflow above and timing is nearly
# met in every scene.
foreach scene [concat {*}[lmap mode $modes { list ${mode}_slow ${mode}_fast }]] {
  foreach side {max min} {
    set slack [scene_slack $scene $side]
    if {$slack ne "none" && $slack < $least_global_route_slack} {
      error "global route: $scene [expr {$side eq "max" ? "setup" : "hold"}] slack $slack is under $least_global_route_slack ns"
    }
  }
}

# DETAILED ROUTE
# A route that does not close stops after the time limit with what is left, so that a run that does
# not converge ends in the log, not in a hung job.
detailed_route -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer \
  -output_drc $out/drc.rpt {*}[route_time_options $route_time_limit] -verbose 1
set violations 0
set report [open $out/drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} { incr violations }
}
close $report
puts "detailed route: $violations violations left"
puts "detailed route: [check_antennas] nets over the antenna rules"

# The database is written before extraction, which drops the router's patches.
write_db $out/route.odb
write_def $out/route.def
write_verilog $out/microburst.v

extract_parasitics -ext_model_file $rc_rules {*}$extraction_timing_options
report_scenes "detailed route"
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.txt
report_checks -path_delay max -group_path_count 20 -format end > $out/endpoints.txt
report_checks -path_delay min -group_path_count 20 -format end >> $out/endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $out/paths.txt
