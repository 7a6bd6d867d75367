source flow/settings.tcl
source flow/backend_settings.tcl
source tools/layout.tcl
source flow/scenes.tcl
set out $::env(FLOW_OUT)
set_thread_count $layout_threads
set eco_route_time_limit 1200       ;# s for each detailed route of the change
set eco_slew_margin 15              ;# percent, over the 12% more wire capacitance of sign-off's slow corner
set eco_hold_margin 0.05            ;# ns, on extracted wires, where the route stage needs 0.10 on estimates
set eco_clock_slew 0.27             ;# ns at a clock load, slow corner, under the constraints' 0.30
set eco_setup_margin 0.20           ;# ns; sign-off read a lane's product 0.07 to 0.09 ns under this extraction (runs R32, R34)
set eco_late_margin 0.03            ;# ns below the latest clock pin, within which its leaf buffer is made larger
set eco_room_reach 150.0            ;# um along a row within which a larger cell finds room; the rows round the
                                    ;# latest leaves of clk in run R39 had none within 120 um of them
set eco_room_rows 2                 ;# rows above and below its own in which it may find room
set eco_room_moved 20.0             ;# um that the legalizer may move a cell made larger, by the repair or for the skew
set eco_late_gain 0.005             ;# ns by which a round's larger clock buffers bring the latest pin earlier
set eco_long_net 2000.0             ;# um of routed wire over which a net's weakest buffer or inverter grows

load_corners
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
load_modes
source $platform/setRC.tcl
set_routing_layers -signal $bottom_signal_layer-$top_signal_layer -clock $bottom_signal_layer-$top_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
extract_parasitics -ext_model_file $rc_rules {*}$extraction_timing_options
report_scenes "eco, before"

# Ends that still miss setup (max), hold (min) or either in some scene
proc failing_ends {{sides {max min}} {margin 0}} {
  set count 0
  foreach side $sides {
    incr count [llength [find_timing_paths -path_delay $side -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $margin]]
  }
  return $count
}

# Slew and capacitance limits that some pin breaks
proc limit_pins {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Cell that drives a net
proc pin_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

# Latest rising arrival at every register and memory clock pin of clk, in the first scene (slow)
proc clock_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -clock_pins] {
    lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
  }
  return [lsort -real -index 1 $arrivals]
}

# Each clock pin's arrival and name by the id of its pin in the database
proc index_arrivals {arrivals} {
  global time_of pin_of
  set time_of {}
  set pin_of {}
  foreach arrival $arrivals {
    lassign $arrival pin time
    set id [[sta::sta_to_db_pin $pin] getId]
    dict set time_of $id $time
    dict set pin_of $id $pin
  }
}

# The latest and earliest pin below each net of the tree
proc pins_below {net} {
  upvar time_of time_of below below
  set latest -1.0
  set earliest 1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set child "NULL"
    if {$master in $::clock_buffers || $master eq $::clock_delay_buffer} {
      set child [[$inst findITerm X] getNet]
    } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
      set child [[$inst findITerm GCLK] getNet]
    }
    if {$child ne "NULL"} {
      lassign [pins_below $child] child_latest child_earliest
      set latest [expr {max($latest, $child_latest)}]
      set earliest [expr {min($earliest, $child_earliest)}]
    } elseif {[dict exists $time_of [$iterm getId]]} {
      set latest [expr {max($latest, [dict get $time_of [$iterm getId]])}]
      set earliest [expr {min($earliest, [dict get $time_of [$iterm getId]])}]
    }
  }
  dict set below [$net getId] [list $latest $earliest]
  return [list $latest $earliest]
}

# Makes a clock buffer one master larger where it stands. The legalizer put a buffer that outgrew its place at
# the nearest free sites, in the packed rows beside a bank's pin edge 140 um away, and its branch came later
# instead of earlier (bank 1's read register, run R36). So the buffer takes room in its own row or in one of the
# nearest rows on either side of it, at the cell edge nearest its middle: the cells on each side of it make way into
# the gaps and decap cells within the reach, which go. Where no row has the room, the legalizer places it, as
# at the channel's mouth, where no decap cell stands near the readout's word registers. A buffer made larger for
# the skew that the legalizer then moves further than a tolerance takes its size and place back (run R36: a leaf
# of the readout's word registers, moved away, came 0.14 ns later).
proc row_room {cells edge side reach} {
  # Free sites and decap cells between the edge and the reach, going outwards from the edge
  set room 0
  set cursor $edge
  foreach cell $cells {
    lassign $cell low high - other
    if {($side eq "right" && $high > $edge + $reach) || ($side eq "left" && $low < $edge - $reach)} break
    if {[$other getPlacementStatus] ne "PLACED"} break
    incr room [expr {$side eq "right" ? $low - $cursor : $cursor - $high}]
    if {[[$other getMaster] getName] eq $::decap_cell} { incr room [expr {$high - $low}] }
    set cursor [expr {$side eq "right" ? $high : $low}]
  }
  return $room
}
proc push_row {cells edge side amount} {
  # The cells beyond the edge move outwards until the amount of room is made, taking the decap cells' places
  set cursor [expr {$side eq "right" ? $edge + $amount : $edge - $amount}]
  foreach cell $cells {
    lassign $cell low high - other
    if {($side eq "right" && $low >= $cursor) || ($side eq "left" && $high <= $cursor)} break
    if {[[$other getMaster] getName] eq $::decap_cell} {
      odb::dbInst_destroy $other
      continue
    }
    lassign [$other getLocation] x y
    $other setLocation [expr {$x + ($side eq "right" ? $cursor - $low : $cursor - $high)}] $y
    set cursor [expr {$side eq "right" ? $cursor + $high - $low : $cursor - ($high - $low)}]
  }
}
proc grow_in_place {inst master required} {
  set block [ord::get_db_block]
  set reach [expr {round($::eco_room_reach * [$block getDefUnits])}]
  set old [$inst getBBox]
  set old_min [$old xMin]
  set old_max [$old xMax]
  set old_y [$old yMin]
  set height [[$inst getMaster] getHeight]
  set old_master [[$inst getMaster] getName]
  replace_cell $inst $master
  set width [[$inst getMaster] getWidth]
  if {$width <= $old_max - $old_min} { return 1 }
  set middle [expr {($old_min + $old_max) / 2}]
  set nearby {}
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set box [$other getBBox]
    if {abs([$box yMin] - $old_y) > $::eco_room_rows * $height || [$box xMax] < $old_min - 2 * $reach
        || [$box xMin] > $old_max + 2 * $reach} continue
    lappend nearby [list [$box xMin] [$box xMax] [$box yMin] $other]
  }
  set rows [list $old_y]
  for {set step 1} {$step <= $::eco_room_rows} {incr step} {
    lappend rows [expr {$old_y - $step * $height}] [expr {$old_y + $step * $height}]
  }
  foreach row_y $rows {
    set row [lsearch -all -inline -exact -index 2 $nearby $row_y]
    if {$row_y == $old_y} {
      # In its own row the buffer grows on either side of where it stands.
      set left_edge $old_min
      set right_edge $old_max
      set extra [expr {$width - ($old_max - $old_min)}]
      set orient [$inst getOrient]
    } else {
      if {[llength $row] == 0} continue
      set nearest [lindex [lsort -integer -index 1 [lmap cell $row {
        list [lindex $cell 0] [expr {abs([lindex $cell 0] - $middle)}] }]] 0 0]
      set left_edge $nearest
      set right_edge $nearest
      set extra $width
      set orient [[lindex $row 0 3] getOrient]
    }
    set right [lsort -integer -index 0 [lmap cell $row {
      expr {[lindex $cell 0] >= $right_edge ? $cell : [continue]} }]]
    set left [lsort -integer -decreasing -index 1 [lmap cell $row {
      expr {[lindex $cell 1] <= $left_edge ? $cell : [continue]} }]]
    set to_right [expr {min($extra, [row_room $right $right_edge right $reach])}]
    set to_left [expr {$extra - $to_right}]
    if {$to_left > [row_room $left $left_edge left $reach]} continue
    push_row $right $right_edge right $to_right
    push_row $left $left_edge left $to_left
    $inst setOrient $orient
    $inst setLocation [expr {$left_edge - $to_left}] $row_y
    return 1
  }
  lappend ::grown_away [list $inst $old_master [$inst getLocation] [$inst getOrient] $required]
  return 1
}
set grown_away {}

# Legalizes the cells that grew where no row had room, with every other cell locked, and gives each one that the
# legalizer moved further than the tolerance its size and place back, unless its size was required. Its old place
# is then free, since no other cell moved. Left overlapping, such cells were placed by the repair, which
# legalizes what it finds: a clock buffer went 250 um away, a gate of a lane's sum went into the place that it
# left, and when the buffer took its place back the final legalization put that gate 258 um away, where the
# lane's tap sum missed setup by 0.90 ns (run R39).
proc settle_grown {} {
  set block [ord::get_db_block]
  set count 0
  if {[llength $::grown_away] == 0} { return $count }
  set movable {}
  foreach grown $::grown_away { dict set movable [[lindex $grown 0] getName] 1 }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $movable [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach grown $::grown_away {
    lassign $grown inst old_master location orient required
    lassign $location x y
    lassign [$inst getLocation] new_x new_y
    if {$required || abs($new_x - $x) + abs($new_y - $y) <= $::eco_room_moved * [$block getDefUnits]} continue
    replace_cell $inst $old_master
    $inst setOrient $orient
    $inst setLocation $x $y
    incr count
  }
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set ::grown_away {}
  return $count
}

# The stage runs twice, each time on the routed database that the run before left: the second run takes
# what the first one's new wires brought, such as a hold cell that drives a memory pin over a longer wire
# than its estimate.
set failing [failing_ends]
set limits [limit_pins]
puts "eco: $failing failing ends, $limits pins over a slew or capacitance limit"

# Every cell as it stands before the round, to find what the round changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# CLOCK SLEW
# A branch of the tree that the router takes round a macro, such as one from spine A to the projection
# channel round the frame buffer, can break the clock slew limit at its loads (run R26: 0.315 ns against
# 0.300 ns at two buffers). Its driver becomes the largest clock buffer before the arrivals are measured.
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [pin_driver $net]
  if {$driver eq "NULL" || [[$driver getMaster] getName] ni $clock_buffers} continue
  if {[[$driver getMaster] getName] eq $clock_root_buffer} continue
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] eq "input"} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
  }
  if {$worst > $eco_clock_slew} {
    grow_in_place $driver $clock_root_buffer 1
    incr upsized
  }
}
puts "eco: $upsized clock buffers made $clock_root_buffer for the slew at their loads"

# A clock gate comes in one size, and where the builder set the first buffer of its branch far from it, the
# gate's edge at that buffer grew slow: bank 3's BIST gate drove 120 um to a buf_16 at 0.308 ns against the
# constraints' 0.300 ns (run R37). The buffers that such a gate drives are made one size smaller in place, which
# takes load off the gate and moves no wire. They come later for it, and the late step below leaves them at that
# size, so that it cannot bring the gate's slew back.
set downsized 0
set gate_loads_downsized {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [pin_driver $net]
  if {$driver eq "NULL" || [[$driver getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] eq "input"} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
  }
  if {$worst <= $eco_clock_slew} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set size [lsearch -exact $clock_buffers [[$load getMaster] getName]]
    if {$size > 0} {
      replace_cell $load [lindex $clock_buffers [expr {$size - 1}]]
      dict set gate_loads_downsized $load 1
      incr downsized
    }
  }
}
puts "eco: $downsized clock buffers behind a gate made one size smaller for the slew at their inputs"

# CLOCK SKEW
# The tree builder balances clk on its own wire estimate, and on extracted wires its earliest pins, mostly
# memory clock pins, fall furthest from the rest. The early pins of each leaf net, those that arrive more
# than the aim before the latest pin, get a buffer in front of them, so that only leaf wires are routed
# again. Pins that arrive late are left alone: speeding them up means new wires on the upper branches of
# the tree, which reroute longer (run R13). The aim lies below the specification's bound by what this
# extraction reads under sign-off's. A skew within the tolerance above the aim is left as it is, since each
# change moves the latest pin a little later too.
set arrivals [clock_arrivals]

# A pad's delay depends on where legalization puts it and how far its pins lie, 0.11 to 0.30 ns in run R23,
# so a padded pin can end up after the tree's own latest pin, and the next round then pads nearly every pin
# again (R23: 3,219 pins and 1,416 router markers). A pad whose pins arrive after the latest pin without a
# pad is taken out again: its pins go back to the net that drives it, which is routed again.
# A pin counts for every pad on its way from the root, a leaf's or a branch's.
set tree_latest 0.0
set pad_latest {}
foreach arrival $arrivals {
  lassign $arrival pin time
  set net [[sta::sta_to_db_pin $pin] getNet]
  set pads {}
  for {set driver [pin_driver $net]} {$driver ne "NULL"} {set driver [pin_driver $net]} {
    if {[string match skew_delay* [$driver getName]]} { lappend pads $driver }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  foreach pad $pads {
    if {![dict exists $pad_latest $pad] || $time > [dict get $pad_latest $pad]} {
      dict set pad_latest $pad $time
    }
  }
  if {[llength $pads] == 0 && $time > $tree_latest} {
    set tree_latest $time
  }
}
set restored_nets {}
set restored_pins {}
dict for {pad time} $pad_latest {
  if {$time <= $tree_latest} continue
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $pad} continue
    lappend restored_pins [[$iterm getInst] getName]
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  dict set restored_nets [$input getName] $input
}
puts "eco: [dict size $restored_nets] pads taken out, [llength $restored_pins] pins back on their leaf nets"
if {[dict size $restored_nets] > 0} {
  set arrivals [clock_arrivals]
}

# LATE LEAVES
# The latest pins set the aim of the pads below, and a few registers decide it: in runs R30 and R31 the word
# registers of the readout at the channel's mouth, whose branch the builder lengthened to balance it. A leaf
# buffer that drives a pin within the margin of the latest is made one size larger in place, which shortens its
# own delay and moves no wire above it.
set latest [lindex $arrivals end 1]
set upsized_leaves 0
set seen {}
set late_grown {}
# A clock buffer that is not a pad and not yet seen is made one size larger, and its size kept for a give-back.
proc grow_late {driver} {
  if {$driver eq "NULL" || [string match skew_delay* [$driver getName]] || [dict exists $::seen $driver]
      || [dict exists $::gate_loads_downsized $driver]} { return 0 }
  dict set ::seen $driver 1
  set size [lsearch -exact $::clock_buffers [[$driver getMaster] getName]]
  if {$size < 0 || $size == [llength $::clock_buffers] - 1} { return 0 }
  lappend ::late_grown $driver [[$driver getMaster] getName]
  return [grow_in_place $driver [lindex $::clock_buffers [expr {$size + 1}]] 0]
}
foreach arrival [lreverse $arrivals] {
  lassign $arrival pin time
  if {$time < $latest - $eco_late_margin} break
  incr upsized_leaves [grow_late [pin_driver [[sta::sta_to_db_pin $pin] getNet]]]
}
puts "eco: $upsized_leaves leaf buffers of the latest pins made one size larger"

# LATE BRANCHES
# A branch all of whose pins arrive within the margin of the latest is late as a whole, and its buffers are
# made one size larger too: in run R35 the 20 latest pins, bank 1's read register behind its gate, came 0.1 ns
# after every other pin through a buf_8 that drove 290 um of wire to three leaf buffers at 0.18 ns of slew. A
# buffer with an earlier pin below it stays, since a larger one would make that pin earlier as well.
index_arrivals $arrivals
set below {}
pins_below [[$block findBTerm clk] getNet]
set upsized_branches 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![dict exists $below [$net getId]]} continue
  lassign [dict get $below [$net getId]] branch_latest branch_earliest
  if {$branch_latest < 0 || $branch_earliest < $latest - $eco_late_margin} continue
  incr upsized_branches [grow_late [pin_driver $net]]
}
puts "eco: $upsized_branches buffers of late branches made one size larger"
puts "eco: [settle_grown] larger clock buffers that the legalizer moved away taken back"
# Each larger buffer loads the one before it more, and where many leaves of a tight tree are late together the
# round's larger buffers made the latest pin later (run R36: 0.259 to 0.269 ns by this extraction in a third
# round). A round whose larger buffers do not bring the latest pin earlier by the gain below gives them back
# their sizes; the room made for them stays empty.
if {$upsized_leaves + $upsized_branches > 0} {
  set arrivals [clock_arrivals]
  if {[lindex $arrivals end 1] > $latest - $eco_late_gain} {
    foreach {driver master} $late_grown { replace_cell $driver $master }
    puts [format "eco: the larger buffers left the latest pin at %.3f ns from %.3f, their sizes given back" \
      [lindex $arrivals end 1] $latest]
    set arrivals [clock_arrivals]
  }
  index_arrivals $arrivals
}

set skew [expr {[lindex $arrivals end 1] - [lindex $arrivals 0 1]}]
set early_limit [expr {[lindex $arrivals end 1] - $clock_skew_aim}]
puts [format "eco: clk arrives %.3f to %.3f ns, skew %.3f" [lindex $arrivals 0 1] [lindex $arrivals end 1] $skew]

# A round that pads again after pads that overshot finds most pins early (R24: 539 more pads, skew 0.248 to
# 0.281 ns), so each round first takes out the pads that overshot and measures from the tree's own latest pin.
#
# A branch of the tree whose every pin arrives early gets one pad at its top, a copy of the buffer that drives
# it, instead of a pad on each of its leaf nets. Whole spines arrive early together: in run R29 every pin of
# spine B came 0.1 to 0.2 ns before those of spine A, and 5,172 pins on 906 leaf nets took 1,498 new cells,
# whose route left 1,427 markers. A branch pad adds about one stage of the tree, so a branch is padded only
# where its latest pin stays before the tree's latest with a stage to spare, and only a local branch: pads on
# the trunks in the vertical channel and at its mouth left 2,001 markers there (run R30). A net with one load,
# such as a gate's to the first buffer of its branch, adds less: the pad drives a single buffer beside it.
set early_pins {}
set branch_pads {}
# Each round pads only where no pad can pass the tree's latest pin, at the most that a pad was seen to add (run
# R30: 0.10 to 0.25 ns behind a gate or buffer, 0.11 to 0.30 ns before register pins). Rounds that padded on the
# delays that pads mostly add left 1,189 router markers at the channel's mouth (run R36).
set leaf_pad_delay $clock_leaf_pad_delay
set single_pad_delay $clock_leaf_pad_delay
set branch_pad_delay $clock_leaf_pad_delay
if {$skew > $clock_skew_aim + $clock_skew_tolerance} {

  # Half the perimeter round a net's pins, in um
  proc net_span {net} {
    set x_values {}
    set y_values {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend x_values [$box xMin] [$box xMax]
      lappend y_values [$box yMin] [$box yMax]
    }
    set x_values [lsort -integer $x_values]
    set y_values [lsort -integer $y_values]
    return [expr {([lindex $x_values end] - [lindex $x_values 0] + [lindex $y_values end] - [lindex $y_values 0])
                  / double([[ord::get_db_block] getDefUnits])}]
  }

  # From the root down: a branch net all below which is early gets a pad; else its own early pins do, and
  # its branches are looked at in turn.
  proc plan_pads {net top} {
    upvar below below time_of time_of pin_of pin_of early_pins early_pins branch_pads branch_pads
    lassign [dict get $below [$net getId]] latest earliest
    set branch 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      if {![dict exists $time_of [$iterm getId]]} { set branch 1 }
    }
    set delay [expr {$loads == 1 ? $::single_pad_delay : $::branch_pad_delay}]
    if {!$top && $branch && $earliest < $::early_limit && [net_span $net] <= $::clock_branch_pad_span
        && $latest + $delay <= $::tree_latest} {
      lappend branch_pads $net
      return
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master in $::clock_buffers || $master eq $::clock_delay_buffer} {
        plan_pads [[$inst findITerm X] getNet] 0
      } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
        plan_pads [[$inst findITerm GCLK] getNet] 0
      } elseif {[dict exists $time_of [$iterm getId]] && [dict get $time_of [$iterm getId]] < $::early_limit
                && [dict get $time_of [$iterm getId]] + $::leaf_pad_delay <= $::tree_latest} {
        dict lappend early_pins [$net getName] [dict get $pin_of [$iterm getId]]
      }
    }
  }

  set below {}
  set root [[$block findBTerm clk] getNet]
  set tree_latest [lindex $arrivals end 1]
  pins_below $root
  plan_pads $root 1
}
puts "eco: [llength $branch_pads] branch nets padded whole"
puts "eco: [llength [concat {*}[dict values $early_pins]]] early clock pins on [dict size $early_pins] nets"

# CELL CHANGES
# Repair sizes cells and adds buffers on the routed database. Sign-off's slow corner reads 12% more wire
# capacitance than this extraction, so a pin within the margin of its limit here can be over it there
# (run R17: four pins of one 430 um net at 2.54 ns against 2.51 ns), and the slew and capacitance repair
# runs with that margin in every round. Cells it leaves as they were are locked through legalization, so
# that only new and resized cells move, and the change is routed only where some cell changed.
global_route -start_incremental
foreach net $branch_pads {
  set driver [pin_driver $net]
  set cell [expr {[[$driver getMaster] getName] in $clock_buffers ? [[$driver getMaster] getName] : $clock_root_buffer}]
  set pins {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] eq "input"} { lappend pins $pin }
  }
  insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name skew_delay_branch -net_name skew_delay_branch
}
dict for {net pins} $early_pins {
  insert_buffer -buffer_cell $clock_delay_buffer -load_pins $pins -buffer_name skew_delay -net_name skew_delay
}
# Each cell's master before the repair, to find the cells that the repair makes wider
set before_repair {}
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] [[$inst getMaster] getName]
}
# LONG NETS
# This extraction reads the delay of a long net and the slew at its far pins short of sign-off: on 2.43 mm of
# wire from a buf_2 sign-off read 1.38 ns more on the path and 2.59 ns of slew at a far pin against the cells'
# 2.51 ns, where this timer found the path 1.1 ns inside its clock (run R42). So a buffer or inverter of the two
# smallest sizes that drives more than the set length of routed wire is made the 8x cell. Each such net is routed
# again, and the new route of a 3 mm net from an inverter made larger at 1.5 mm and any size read 2.80 ns at its
# far pins, where the old one had passed, so the rule takes the weakest drivers of the longest nets alone.
set long_net_drivers 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  if {[[$net getWire] getLength] <= round($eco_long_net * [$block getDefUnits])} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_[12]$} [[$inst getMaster] getName] -> kind]} {
      replace_cell $inst sg13g2_${kind}_8
      incr long_net_drivers
    }
  }
}
puts "eco: $long_net_drivers drivers of nets over $eco_long_net um of wire made the 8x cell"
# Each side is repaired only where it fails, and hold to a margin for extracted wires. A hold repair to the
# route stage's margin after the pads put in 788 hold buffers (run R26), and their routes left markers beside
# bank 0's north-east corner, where the ring's status bus turns west into spine A.
if {[failing_ends max $eco_setup_margin] > 0} { repair_timing -setup -setup_margin $eco_setup_margin }
if {[failing_ends min] > 0} { repair_timing -hold -hold_margin $eco_hold_margin }
# The scan enable is a constant in every mode's constraints, and this timer then leaves the slew of its nets
# unjudged, where sign-off judges it: a repair buffer of the scan enable's tree drove 1.35 mm of wire from bank 2
# to bank 0's pending gate, 2.69 ns of slew against the cells' 2.51 ns (run R37). While the slew and capacitance
# are repaired, the scan enable's case is lifted in every mode, and then set again as the constraints give it.
set scan_enable_cases {}
foreach mode $modes {
  set channel [open constraints/$mode.sdc r]
  if {[regexp {set_case_analysis\s+(\S+)\s+\[get_ports\s+scan_en\]} [read $channel] -> value]} {
    dict set scan_enable_cases $mode $value
  }
  close $channel
}
dict for {mode value} $scan_enable_cases {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
set_mode [lindex $modes 0]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
dict for {mode value} $scan_enable_cases {
  set_mode $mode
  set_case_analysis $value [get_ports scan_en]
}
set_mode [lindex $modes 0]
puts "eco: slew and capacitance repaired with the scan enable's case lifted in [dict size $scan_enable_cases] modes"
if {[failing_ends min] > 0} { repair_timing -hold -hold_margin $eco_hold_margin }
# A cell that the repair made wider takes room where it stands, as a clock buffer made larger does: the
# legalizer put a resized gate of a lane's sum 258 um away where its row had no free site, and the lane's
# tap sum missed setup by 0.90 ns (run R39). Where no row nearby has the room and the legalizer moves it
# further than the tolerance, it takes its size and place back.
set grown_by_repair 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_repair $name]} continue
  set old_master [dict get $before_repair $name]
  set new_master [[$inst getMaster] getName]
  if {$new_master eq $old_master} continue
  set new_width [[$inst getMaster] getWidth]
  replace_cell $inst $old_master
  if {$new_width <= [[$inst getMaster] getWidth]} {
    replace_cell $inst $new_master
    continue
  }
  grow_in_place $inst $new_master 0
  incr grown_by_repair
}
puts "eco: $grown_by_repair cells that the repair made wider given room in their rows or nearby"
puts "eco: [settle_grown] cells made wider that the legalizer moved away taken back"
set changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    set changes 1
    break
  }
}
if {[dict size $restored_nets] > 0} {
  set changes 1
}
if {!$changes} {
  global_route -end_incremental {*}$route_track_options
}
if {$changes} {
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # The wires of every net at a new, resized or moved cell are taken up and routed again. A pad's input net
  # may have gone with the pad above it, so the nets of the pads taken out are found again by name.
  set nets {}
  foreach name [dict keys $restored_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set nets $name $net }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental {*}$route_track_options
  global_connect
  puts "eco: [llength $changed] new or changed cells, [dict size $nets] nets routed again"

  detailed_route -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer \
    -output_drc $out/drc.rpt {*}[route_time_options $eco_route_time_limit] -verbose 1

  # The change is routed among fixed wires, and a crowded corner can keep markers that a second pass from
  # the first one's wires removes.
  set change_markers [llength [regexp -all -inline -line {^violation type} [read [set report [open $out/drc.rpt]]]]]
  close $report
  if {$change_markers > 0} {
    puts "eco: $change_markers markers left by the change's route, routed again"
    detailed_route -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer \
      -output_drc $out/drc.rpt {*}[route_time_options $eco_route_time_limit] -verbose 1
  }
}

# ANTENNAS
# Rerouted long nets, and nets that the first route left over the rules, get diodes and are routed again.
set antennas [check_antennas]
puts "eco: $antennas nets over the antenna rules before repair"
if {$antennas > 0} {
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  global_connect
  detailed_route -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer \
    -output_drc $out/drc.rpt {*}[route_time_options $eco_route_time_limit] -verbose 1
  puts "eco: [check_antennas] nets over the antenna rules"
}

# MARKERS LEFT BY THE ROUTE
# A route that ended with markers goes on from its wires, unless a route of the change above has already.
set route_markers [llength [regexp -all -inline -line {^violation type} \
  [read [set report [open [file join [file dirname $::env(FLOW_IN)] drc.rpt]]]]]]
close $report
puts "eco: $route_markers markers left by the route"
if {!$changes && $antennas == 0 && $route_markers > 0} {
  detailed_route -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer \
    -output_drc $out/drc.rpt {*}[route_time_options $eco_route_time_limit] -verbose 1
}
if {[file exists $out/drc.rpt]} {
  set left [llength [regexp -all -inline -line {^violation type} [read [set report [open $out/drc.rpt]]]]]
  close $report
  puts "eco: $left markers left"
}
check_placement -verbose

# The database is written before extraction, which drops the router's patches.
write_db $out/eco.odb
write_def $out/eco.def
write_verilog $out/microburst.v

if {$changes || $antennas > 0} {
  extract_parasitics -ext_model_file $rc_rules {*}$extraction_timing_options
}
set arrivals [clock_arrivals]
puts [format "eco: clk arrives %.3f to %.3f ns after the change" [lindex $arrivals 0 1] [lindex $arrivals end 1]]
puts "eco: [limit_pins] pins over a slew or capacitance limit after the change"
puts "eco: [failing_ends] failing ends after the change"
report_scenes "eco"
report_checks -path_delay max -group_path_count 20 -format end > $out/endpoints.txt
report_checks -path_delay min -group_path_count 20 -format end >> $out/endpoints.txt
