source flow/settings.tcl
source flow/backend_settings.tcl
source flow/scenes.tcl
set out $::env(FLOW_OUT)
set_thread_count $layout_threads
set eco_route_time_limit 1800       ;# s for the detailed route of the change

load_corners
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
load_modes
source $platform/setRC.tcl
set_routing_layers -signal $bottom_signal_layer-$top_signal_layer -clock $bottom_signal_layer-$top_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# QUERIES
proc fail {message} {
  puts "eco short frame: FAILED $message"
  exit 1
}

proc net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { fail "no net $name" }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "[$inst getName]/$pin is not connected" }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "net [$net getName] has no driving cell"
}

proc master {inst} {
  return [[$inst getMaster] getName]
}

proc expect_master {inst pattern} {
  if {![string match $pattern [master $inst]]} { fail "[$inst getName] is [master $inst], not $pattern" }
}

# The register whose output is the net of an RTL register
proc register_of {name} {
  set inst [driver [net $name]]
  if {[$inst findITerm CLK] eq "NULL"} { fail "$name is not driven by a register" }
  return $inst
}

# The gate in front of a register's D pin, through the inverter that synthesis puts after an and-or-invert
proc input_gate {register} {
  set gate [driver [pin_net $register D]]
  if {[string match sg13g2_inv_* [master $gate]]} { set gate [driver [pin_net $gate A]] }
  return $gate
}

# The other input of the and-pair of an and-or-invert gate that holds a net
proc pair_partner {gate net} {
  set pairs {A1 A2 A2 A1 B1 B2 B2 B1 C1 C2 C2 C1}
  foreach iterm [$gate getITerms] {
    if {[$iterm getNet] ne $net || [$iterm isOutputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $pairs $pin]} { fail "[$net getName] reaches [$gate getName] on $pin, outside an and-pair" }
    return [pin_net $gate [dict get $pairs $pin]]
  }
  fail "[$net getName] does not reach [$gate getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
}

proc mean_point {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# First cell or port upstream of a net through buffers, or nothing for an undriven net
proc net_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
    }
    if {$inst eq ""} { return "" }
    if {![string match sg13g2_buf_* [master $inst]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# A leaf of a clock tree clocks a register.
proc clocks_register {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm Q] ne "NULL"} { return 1 }
  }
  return 0
}

proc sinks {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

# The nearest net, of those with the same source as a reference net, that has room under the fanout limit
proc nearest_with_room {reference point sig_type} {
  set source [net_source $reference]
  set best ""
  set best_distance 1e9
  foreach net [$::block getNets] {
    if {[$net getSigType] ne $sig_type || [sinks $net] >= $::max_fanout} continue
    if {[net_source $net] ne $source || [catch {driver $net}]} continue
    if {$sig_type eq "CLOCK" && ![clocks_register $net]} continue
    lassign [centre [driver $net]] x y
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { fail "no net from $source with room near $point" }
  return $best
}
set max_fanout 8

# A spare flop hangs on the nearest clk leaf with room, which may lie behind a clock gate. It keeps that leaf
# only if the leaf comes from the same source as the clock of a register of the RTL beside it.
proc clock_like {inst reference} {
  set wanted [pin_net $reference CLK]
  set current [pin_net $inst CLK]
  if {[net_source $current] eq [net_source $wanted]} { return $current }
  return [nearest_with_room $wanted [centre $inst] CLOCK]
}

# EXISTING SIGNALS
# Each signal that the change reads is found from the registers of the RTL around it, and the gate that
# carries it is checked. Any other netlist stops the stage.
set frame_start [register_of u_ingest.frame_start]
set sof_taken [pin_net $frame_start D]
set frame_active [net u_ingest.frame_active]

set enable_gate [driver [pin_net [register_of u_seq.fb_write_enable] D]]
expect_master $enable_gate sg13g2_a21o_1
if {[[pin_net $enable_gate A2] getName] ne "u_ring.u_core.cfg_arm"} { fail "fb_write_enable is not (idle & arm) | taking" }
set taking [pin_net $enable_gate B1]

set burst_begin ""
foreach iterm [[net u_seq.write_enable_sampled] getITerms] {
  set gate [$iterm getInst]
  if {[master $gate] ne "sg13g2_nand3_1"} continue
  set inputs [lmap pin {A B C} { [pin_net $gate $pin] getName }]
  if {"u_ingest.frame_start" ni $inputs} continue
  foreach load [[pin_net $gate Y] getITerms] {
    if {[string match sg13g2_inv_* [master [$load getInst]]]} { set burst_begin [pin_net [$load getInst] Y] }
  }
}
if {$burst_begin eq ""} { fail "no burst_begin gate" }
set state0 [net {u_seq.state\[0\]}]
set state1 [net {u_seq.state\[1\]}]

set pending_gate [input_gate [register_of u_ring.u_core.status_pending]]
expect_master $pending_gate sg13g2_a22oi_1
set load_status [pair_partner $pending_gate [net u_ring.u_core.pending_valid]]

set copy_gate [input_gate [register_of u_ring.u_node.copy_pending]]
expect_master $copy_gate sg13g2_a22oi_1
set take_status [pair_partner $copy_gate [net u_ring.u_core.status_pending]]
set copy_hold [pair_partner $copy_gate [net u_ring.u_node.copy_pending]]

# The STATUS decode is the term that selects copy_pending into read data bit 8.
set is_status ""
foreach iterm [[net u_ring.u_node.copy_pending] getITerms] {
  set gate [$iterm getInst]
  if {$gate eq $copy_gate || [$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
  expect_master $gate sg13g2_a221oi_1
  set is_status [pair_partner $gate [net u_ring.u_node.copy_pending]]
}
if {$is_status eq ""} { fail "no STATUS decode" }

# Read data bit 9 before the register's load mux: of the load term's two inputs, the one with no other load
set read9 [register_of {u_ring.u_node.read_value\[9\]}]
set read9_gate [input_gate $read9]
expect_master $read9_gate sg13g2_a22oi_1
set read_hold [pair_partner $read9_gate [net {u_ring.u_node.read_value\[9\]}]]
set read_value9_pin ""
foreach iterm [$read9_gate getITerms] {
  set candidate [$iterm getNet]
  if {[$iterm isOutputSignal] || $candidate eq "NULL" || [$candidate isSpecial]} continue
  if {[$candidate getName] eq {u_ring.u_node.read_value\[9\]} || $candidate eq $read_hold} continue
  if {[sinks $candidate] == 1} { set read_value9_pin $iterm }
}
if {$read_value9_pin eq ""} { fail "no read data term of bit 9 with a single load" }
set read_value9 [$read_value9_pin getNet]
puts "eco short frame: read data bit 9 is [$read_value9 getName] at [$read9_gate getName]/[[$read_value9_pin getMTerm] getName]"

# SPARE GROUPS
# A group is free while none of its cells drives a net. Each register of the change takes the free group
# nearest the cells that its logic joins.
set group_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\d+)$} [$inst getName] -> group cell]} {
    dict set group_cells $group $cell $inst
  }
}
proc group_free {group} {
  dict for {cell inst} [dict get $::group_cells $group] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
    }
  }
  return 1
}
proc nearest_group {point} {
  set best ""
  set best_distance 1e9
  foreach group [lsort -integer [dict keys $::group_cells]] {
    if {![group_free $group]} continue
    set distance [expr {hypot([lindex [mean_point [dict values [dict get $::group_cells $group]]] 0] - [lindex $point 0],
                              [lindex [mean_point [dict values [dict get $::group_cells $group]]] 1] - [lindex $point 1])}]
    if {$distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  if {$best eq ""} { fail "no free spare group" }
  return $best
}
proc cell_of {group master} {
  dict for {cell inst} [dict get $::group_cells $group] {
    if {[master $inst] eq $master && ![dict exists $::used $inst]} {
      dict set ::used $inst $group
      return $inst
    }
  }
  fail "group $group has no free $master"
}
set used {}

# CONNECTIONS
# A used cell leaves its tie nets; its output gets a new net.
set touched {}
proc touch {net} {
  if {![$net isSpecial]} { dict set ::touched [$net getName] $net }
}
proc wire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq $net} return
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}
proc output {inst name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { wire $inst [[$iterm getMTerm] getName] $net }
  }
  return $net
}
proc free {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} { [$iterm getNet] setDoNotTouch 0 }
  }
}

# The incremental global route follows every connection made from here on.
global_route -start_incremental

# COLLECTING REGISTER
# short_frame = burst_begin ? cut : short_frame | (cut & taking), with cut = sof_taken & frame_active
set group [nearest_group [mean_point [list [driver $sof_taken] [driver $frame_active] [driver $taking] [driver $burst_begin]]]]
set collect_group $group
foreach inst [dict values [dict get $group_cells $group]] { free $inst }
set cut_n [cell_of $group sg13g2_nand2_1]
set cut [cell_of $group sg13g2_inv_1]
set cut_taking_n [cell_of $group sg13g2_nand2_1]
set cut_taking [cell_of $group sg13g2_inv_2]
set held_n [cell_of $group sg13g2_nor2_1]
set held [cell_of $group sg13g2_nor2_1]
set next [cell_of $group sg13g2_mux2_1]
set collect [cell_of $group sg13g2_dfrbpq_1]

wire $cut_n A $sof_taken
wire $cut_n B $frame_active
set cut_n_net [output $cut_n eco_frame_cut_n]
wire $cut A $cut_n_net
set cut_net [output $cut eco_frame_cut]
wire $cut_taking_n A $cut_net
wire $cut_taking_n B $taking
set cut_taking_n_net [output $cut_taking_n eco_cut_in_burst_n]
wire $cut_taking A $cut_taking_n_net
set cut_taking_net [output $cut_taking eco_cut_in_burst]
set short_frame [output $collect u_seq.short_frame]
wire $held_n A $short_frame
wire $held_n B $cut_taking_net
set held_n_net [output $held_n eco_short_frame_held_n]
wire $held A $held_n_net
wire $held B $held_n_net
set held_net [output $held eco_short_frame_held]
wire $next A0 $held_net
wire $next A1 $cut_net
wire $next S $burst_begin
set next_net [output $next eco_short_frame_next]
wire $collect D $next_net
wire $collect RESET_B [nearest_with_room [pin_net [register_of {u_seq.state\[0\]}] RESET_B] [centre $collect] SIGNAL]
wire $collect CLK [clock_like $collect [register_of {u_seq.state\[0\]}]]

# STATUS BUNDLE REGISTER
# status_short_frame takes short_frame when load_status is high outside STATE_BURST (state 2'b10).
set group [nearest_group [mean_point [list $collect [driver $load_status] [driver $state0] [register_of u_ring.u_core.status_pending]]]]
set bundle_group $group
foreach inst [dict values [dict get $group_cells $group]] { free $inst }
set state0_n [cell_of $group sg13g2_inv_1]
set outside_burst [cell_of $group sg13g2_nand2_1]
set hold_n [cell_of $group sg13g2_nand2_1]
set bundle_next [cell_of $group sg13g2_mux2_1]
set bundle [cell_of $group sg13g2_dfrbpq_1]

wire $state0_n A $state0
set state0_n_net [output $state0_n eco_state0_n]
wire $outside_burst A $state0_n_net
wire $outside_burst B $state1
set outside_burst_net [output $outside_burst eco_outside_burst]
wire $hold_n A $load_status
wire $hold_n B $outside_burst_net
set hold_n_net [output $hold_n eco_status_short_frame_hold]
set status_short_frame [output $bundle u_ring.u_core.status_short_frame]
wire $bundle_next A0 $short_frame
wire $bundle_next A1 $status_short_frame
wire $bundle_next S $hold_n_net
wire $bundle D [output $bundle_next eco_status_short_frame_next]
wire $bundle CLK [clock_like $bundle [register_of u_ring.u_core.status_pending]]

# RING COPY
# copy_short_frame = take_status ? status_short_frame : copy_short_frame & copy_hold, on ring_clk. The hold
# term is low whenever the take term is high.
set group [nearest_group [mean_point [list [driver $take_status] [driver $copy_hold]]]]
set copy_group $group
foreach inst [dict values [dict get $group_cells $group]] { free $inst }
set copy_held_n [cell_of $group sg13g2_nand2_1]
set copy_held [cell_of $group sg13g2_inv_1]
set copy_next [cell_of $group sg13g2_mux2_1]
set copy [cell_of $group sg13g2_dfrbpq_1]

set copy_short_frame [output $copy u_ring.u_node.copy_short_frame]
wire $copy_held_n A $copy_short_frame
wire $copy_held_n B $copy_hold
wire $copy_held A [output $copy_held_n eco_copy_short_frame_held_n]
wire $copy_next A0 [output $copy_held eco_copy_short_frame_held]
wire $copy_next A1 $status_short_frame
wire $copy_next S $take_status
wire $copy D [output $copy_next eco_copy_short_frame_next]
wire $copy RESET_B [nearest_with_room [pin_net [register_of u_ring.u_node.copy_pending] RESET_B] [centre $copy] SIGNAL]
set ring_leaf [nearest_with_room [pin_net [register_of u_ring.u_node.copy_pending] CLK] [centre $copy] CLOCK]
wire $copy CLK $ring_leaf

# READ DATA
# Bit 9 of the read data gains is_status & copy_short_frame. The gates stand beside the read mux, in the
# channel's south stretch, so that only copy_short_frame comes from afar (run R19, attempt 1).
set group [nearest_group [mean_point [list $read9_gate [driver $read_value9] [driver $is_status]]]]
set read_group $group
foreach inst [dict values [dict get $group_cells $group]] { free $inst }
set read_term_n [cell_of $group sg13g2_nand2_1]
set read_term [cell_of $group sg13g2_inv_2]
set read_n [cell_of $group sg13g2_nor2_1]
set read [cell_of $group sg13g2_nor2_1]

wire $read_term_n A $is_status
wire $read_term_n B $copy_short_frame
wire $read_term A [output $read_term_n eco_read_short_frame_n]
set read_term_net [output $read_term eco_read_short_frame]
wire $read_n A $read_value9
wire $read_n B $read_term_net
set read_n_net [output $read_n eco_read_value9_n]
wire $read A $read_n_net
wire $read B $read_n_net
set read_net [output $read eco_read_value9]
touch $read_value9
$read_value9_pin disconnect
$read_value9_pin connect $read_net

# Tie nets keep their dont-touch for the spares left
dict for {name net} $touched {
  if {[string match spare_tie_* $name]} { $net setDoNotTouch 1 }
}

puts "eco short frame: collecting register from group $collect_group, bundle register from group $bundle_group,\
 ring copy from group $copy_group, read data from group $read_group"
dict for {inst group} $used {
  lassign [centre $inst] x y
  puts [format "eco short frame: group %s %s %s at %.1f %.1f" $group [$inst getName] [master $inst] $x $y]
}
foreach register [list $collect $bundle $copy] {
  set leaf [pin_net $register CLK]
  puts "eco short frame: [$register getName] clocked by [$leaf getName] from [net_source $leaf], [sinks $leaf] sinks"
}

# ROUTE
# Only the nets whose pins changed lose their wires; the router takes the rest as they are.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts "eco short frame: [llength [dict keys $touched]] nets routed again: [lsort [dict keys $touched]]"
proc route_markers {path} {
  set report [open $path]
  set count [llength [regexp -all -inline -line {^violation type} [read $report]]]
  close $report
  return $count
}
detailed_route -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer \
  -output_drc $out/drc.rpt -droute_time_limit $eco_route_time_limit -verbose 1
set left [route_markers $out/drc.rpt]
puts "eco short frame: $left markers left by the route"

# A route that ends with markers goes on from its wires once.
if {$left > 0} {
  detailed_route -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer \
    -output_drc $out/drc.rpt -droute_time_limit $eco_route_time_limit -verbose 1
  set left [route_markers $out/drc.rpt]
  puts "eco short frame: $left markers left by the second route"
}
puts "eco short frame: [check_antennas] nets over the antenna rules"
check_placement -verbose

# The database is written before extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/microburst.v
write_verilog -include_pwr_gnd -remove_cells $filler_cells $out/microburst_supplies.v

# TIMING OF THE NEW PATHS
extract_parasitics -ext_model_file $rc_rules -for_timing
report_scenes "eco short frame"
foreach register [list $collect $bundle $copy] {
  foreach side {max min} {
    report_checks -path_delay $side -to [$register getName]/D -format full_clock_expanded >> $out/new_paths.txt
    report_checks -path_delay $side -from [$register getName]/CLK -format full_clock_expanded >> $out/new_paths.txt
  }
}
report_checks -path_delay max -to [$read9 getName]/D -format full_clock_expanded >> $out/new_paths.txt
