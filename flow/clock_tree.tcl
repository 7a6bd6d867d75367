source flow/settings.tcl
source flow/backend_settings.tcl
source tools/layout.tcl
source flow/scenes.tcl
source flow/spines.tcl
set out $::env(FLOW_OUT)
set_thread_count $layout_threads

load_corners
read_db $::env(FLOW_IN)
read_sdc constraints/layout.sdc
read_sdc constraints/scan.sdc
source $platform/setRC.tcl
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
# The builder balances the tree on the estimates, which follow the kit's extraction rules once these are read.
# On the platform's wire values alone its routed tree spread over 0.530 ns as the own clock check reads it, bank
# 1's read register behind the longest way of the trunk the latest (run R35); on the rules over 0.335 ns (R36).
read_extraction_rules $rc_rules
set_routing_layers -signal $bottom_signal_layer-$top_signal_layer
estimate_parasitics -placement

# CLOCK TREE PLAN
# clk enters at its south pin under the vertical channel, and its trunk climbs the channel to both
# spines. It feeds the free registers, the frame buffer, the two-port memories and the four unit clock
# gates; behind each gate a branch of its own (banks with their nine memories, readout, registration,
# scatter) is balanced against the free registers. ring_clk feeds the ring node alone.
# Every clock net drives at most eight pins, the library's fanout limit, and a leaf seven, so that one
# pin is left for a spare flop. Skew stays bounded, so that the tree spends none of it on timing, and
# the gates are not copied, so that the gated branches stay as the netlist has them.
set block [ord::get_db_block]
foreach clock {clk ring_clk} {
  set net [[$block findBTerm $clock] getNet]
  puts "clock tree: $clock drives [llength [$net getITerms]] pins before the tree"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set gated [[$inst findITerm GCLK] getNet]
  puts "clock tree: gate [$inst getName] drives [llength [$gated getITerms]] pins before the tree"
}

# CLOCK GATES AT THE CHANNEL MOUTH
# The builder moves each clock gate towards the middle of its registers. The readout and scatter branches
# reach both spines, so their gates went into the vertical channel, and the clock climbed to them while their
# branches ran back down to spine A. The units' gates of spine A, those at the top of the netlist, are
# therefore set at the channel's mouth, below the strip kept free of logic, next to the root of clk, and
# fixed there.
set dbu [$block getDefUnits]
set frame [[spine_macro $block u_fbmem] getBBox]
set row_2 [[spine_macro $block {g_bank[3]}] getBBox]
set channel_middle [expr {([$frame xMax] + [$row_2 xMin]) / 2}]
set gate_y [expr {[$row_2 yMin] - round(($mouth_depth + $clock_gate_depth) * $dbu)}]
set names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [regexp {^u_cg_[a-z]+\.u_cell$} $name]
      && [spine_rule $name] eq "A"} {
    lappend names $name
  }
}
set gates [lmap name [lsort $names] { $block findInst $name }]
set offset [expr {-([llength $gates] - 1) / 2.0}]
foreach inst $gates {
  $inst setLocation [expr {$channel_middle + round($offset * $clock_gate_pitch * $dbu)}] $gate_y
  set offset [expr {$offset + 1}]
}

# GATES INSIDE THE UNITS
# Each stands at the middle of the clock pins that it drives, where the builder puts the first buffer of its
# branch. A bank's BIST gate left 90 um from that buffer gave it 0.342 ns of slew at the slow corner (run R28).
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || $inst in $gates} continue
  set sum_x 0.0
  set sum_y 0.0
  set pins 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr pins
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {round($sum_x / $pins - $width / 2.0)}] [expr {round($sum_y / $pins - $height / 2.0)}]
}
detailed_placement
foreach inst $gates {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "clock tree: gate %s fixed at %.2f %.2f um" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}]]
}

# The narrow part of the channel is closed to the tree's own cells while it is built, so that only trunks
# cross it. Buffers legalized there from the crowded mouth sent branches up the channel and back. The
# floorplan's soft blockage keeps the channel open to repair afterwards.
set narrow [odb::dbBlockage_create $block [$frame xMax] [$row_2 yMin] [$row_2 xMin] [$frame yMax]]

# The builder spends no skew on the data paths: on the rules it otherwise skewed the tree on purpose, which read
# 0.314 ns after the ECO against 0.273 ns without (run R36).
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  {*}[tree_bounds $clock_max_skew $clock_max_slew]
odb::dbBlockage_destroy $narrow

# TREE CHECK
# Every net of a clock network keeps to the fanout limit, and each clock ends in buffers of its own.
set widest 0
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  incr nets
  set widest [expr {max($widest, [llength [$net getITerms]] + [llength [$net getBTerms]] - 1)}]
}
set buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffers} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      incr buffers
    }
  }
}
puts "clock tree: $buffers buffers, $nets driven clock nets, widest drives $widest pins"
foreach clock {clk ring_clk} {
  set net [[$block findBTerm $clock] getNet]
  puts "clock tree: $clock port drives [llength [$net getITerms]] pins after the tree"
}

# PORT BUDGETS AND REPAIR
# The port budgets count from the mean arrival of the built tree, so every mode's constraints are read
# again now that it stands.
set ::clock_tree_built 1
load_modes
estimate_parasitics -placement
report_clock_skew -digits 3
report_scenes "clock tree, before repair"

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew -digits 3
report_scenes "clock tree"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.txt
report_checks -path_delay max -group_path_count 20 -format end > $out/endpoints.txt
report_checks -path_delay min -group_path_count 20 -format end >> $out/endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $out/paths.txt

write_db $out/clock_tree.odb
write_def $out/clock_tree.def
write_verilog $out/microburst.v
