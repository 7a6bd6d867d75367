source flow/settings.tcl
set out $::env(FLOW_OUT)

foreach lib $slow_libs { read_liberty $lib }
read_db $::env(FLOW_IN)
read_sdc constraints/layout.sdc
read_sdc constraints/scan.sdc
source $platform/setRC.tcl
set_routing_layers -signal $bottom_signal_layer-$top_signal_layer
estimate_parasitics -placement

# PORTS AND FANOUT
# Every switching port gets its own buffer; repair then builds the trees of the scan enable, the resets
# and the other wide nets within the library's fanout, slew and load limits.
buffer_ports
repair_design

# SETUP REPAIR WITH IDEAL CLOCKS
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

source flow/spines.tcl
spine_report [ord::get_db_block] "detailed placement"
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 40 -format end > $out/endpoints.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.txt

# Worst endpoints with the number of cells on their paths
set rows {}
foreach end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1] {
  set cells 0
  foreach pin [[$end path] pins] {
    if {[$pin is_driver] && ![$pin is_top_level_port]} { incr cells }
  }
  lappend rows [list [sta::time_sta_ui [$end slack]] $cells [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
}
set report [open $out/worst_paths.txt w]
puts $report "slack_ns cells startpoint endpoint"
foreach row [lrange [lsort -real -index 0 $rows] 0 39] {
  puts $report [format "%.3f %d %s %s" {*}$row]
}
close $report

write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/microburst.v
