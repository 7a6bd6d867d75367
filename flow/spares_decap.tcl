source flow/settings.tcl
source flow/backend_settings.tcl
set out $::env(FLOW_OUT)
set_thread_count $layout_threads

foreach lib $slow_libs { read_liberty $lib }
read_db $::env(FLOW_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Instance counts exclude fill and decap, which carry no logic.
proc logic_instances {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} { incr count }
  }
  return $count
}

# GROUP SITES
# Flops are binned in squares, and each bin's centre is a candidate site. Sites are chosen greedily, each
# the one that reaches the most flops not yet within reach, until every flop is. The reach is taken short
# of the specification's 150 um, because legalization moves the cells of a group apart.
set bin 25.0
set reach [expr {$spare_reach - 20.0}]
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
  set box [$inst getBBox]
  lappend flops [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}
set bins {}
set index 0
foreach flop $flops {
  lassign $flop x y
  dict lappend bins "[expr {int($x / $bin)}],[expr {int($y / $bin)}]" $index
  incr index
}
set span [expr {int(ceil($reach / $bin))}]
set reached {}
dict for {key members} $bins {
  lassign [split $key ,] i j
  set cx [expr {($i + 0.5) * $bin}]
  set cy [expr {($j + 0.5) * $bin}]
  set near {}
  for {set di -$span} {$di <= $span} {incr di} {
    for {set dj -$span} {$dj <= $span} {incr dj} {
      set other "[expr {$i + $di}],[expr {$j + $dj}]"
      if {![dict exists $bins $other]} continue
      foreach f [dict get $bins $other] {
        lassign [lindex $flops $f] x y
        if {hypot($x - $cx, $y - $cy) <= $reach} { lappend near $f }
      }
    }
  }
  dict set reached $key $near
}

set covered [lrepeat [llength $flops] 0]
set left [llength $flops]
set sites {}
while {$left > 0} {
  set best ""
  set best_count 0
  dict for {key near} $reached {
    set count 0
    foreach f $near { if {![lindex $covered $f]} { incr count } }
    if {$count > $best_count} {
      set best $key
      set best_count $count
    }
  }
  foreach f [dict get $reached $best] {
    if {![lindex $covered $f]} {
      lset covered $f 1
      incr left -1
    }
  }
  lassign [split $best ,] i j
  lappend sites [list [expr {($i + 0.5) * $bin}] [expr {($j + 0.5) * $bin}]]
}
set cover_sites [llength $sites]

# Further groups until the spares reach their share, each at the candidate furthest from the groups
# placed so far, so that the spares spread over the logic.
set instances [logic_instances $block]
set group_size [llength $spare_mix]
# Each group brings three tie cells beside its mix, and these count among the instances too.
set needed [expr {int(ceil($spare_share * $instances / ($group_size - $spare_share * ($group_size + 3))))}]
while {[llength $sites] < $needed} {
  set best ""
  set best_distance -1
  dict for {key near} $reached {
    lassign [split $key ,] i j
    set cx [expr {($i + 0.5) * $bin}]
    set cy [expr {($j + 0.5) * $bin}]
    set distance 1e9
    foreach site $sites {
      set distance [expr {min($distance, hypot([lindex $site 0] - $cx, [lindex $site 1] - $cy))}]
    }
    if {$distance > $best_distance} {
      set best [list $cx $cy]
      set best_distance $distance
    }
  }
  lappend sites $best
}
puts "spares: $cover_sites groups reach every flop, [llength $sites] groups for the share of $instances instances"

# SPARE CELLS
# Each group is one row of the fixed mix at its site; detailed placement then finds legal sites near it.
# Inputs are tied, at most eight to a tie cell: most low, the last few, the flop's reset among them, high. The flop takes the clock from the nearest leaf of the clk tree that has
# room under the fanout limit, so that it is a timed register ready for a change.
set low [$db findMaster sg13g2_tielo]
set high [$db findMaster sg13g2_tiehi]
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks 0
  set flop_sinks 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr sinks
      if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm Q] ne "NULL"} { incr flop_sinks }
    }
  }
  if {$driver eq "" || $flop_sinks == 0 || $sinks >= 8 || [clock_source $net] ne "clk"} continue
  set box [$driver getBBox]
  lappend leaves [list $net $sinks [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}
puts "spares: [llength $leaves] leaves of the clk tree have room for a spare flop"

set spares {}
set group 0
foreach site $sites {
  lassign $site x y
  set ties [list [odb::dbInst_create $block $low spare_tie_low_${group}_0] \
    [odb::dbInst_create $block $low spare_tie_low_${group}_1] \
    [odb::dbInst_create $block $high spare_tie_high_${group}]]
  set tie_nets {}
  foreach tie $ties {
    set net [odb::dbNet_create $block "[$tie getName]_net"]
    [lindex [lmap iterm [$tie getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0] connect $net
    lappend tie_nets $net
  }
  set members $ties
  set tied 0
  set cell 0
  foreach name $spare_mix {
    set inst [odb::dbInst_create $block [$db findMaster $name] spare_${group}_$cell]
    lappend members $inst
    lappend spares $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "RESET_B"} {
        $iterm connect [lindex $tie_nets 2]
      } elseif {$pin eq "CLK"} {
        set nearest ""
        set nearest_distance 1e9
        foreach leaf $leaves {
          lassign $leaf net sinks lx ly
          if {$sinks >= 8} continue
          set distance [expr {hypot($lx - $x, $ly - $y)}]
          if {$distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
          }
        }
        $iterm connect [lindex $nearest 0]
        set at [lsearch -exact $leaves $nearest]
        lset leaves $at 1 [expr {[lindex $nearest 1] + 1}]
      } else {
        $iterm connect [lindex $tie_nets [expr {$tied < 8 ? 0 : ($tied < 16 ? 1 : 2)}]]
        incr tied
      }
    }
    incr cell
  }
  set width 0
  foreach inst $members { incr width [[$inst getMaster] getWidth] }
  set left_edge [expr {round($x * $dbu) - $width / 2}]
  foreach inst $members {
    $inst setLocation $left_edge [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr left_edge [[$inst getMaster] getWidth]
    if {[$inst findITerm CLK] eq "NULL"} { set_dont_touch [$inst getName] }
  }
  foreach net $tie_nets { set_dont_touch [$net getName] }
  incr group
}
detailed_placement

# Worst distance from a flop to the centre of its nearest group, after legalization
set centres {}
for {set g 0} {$g < $group} {incr g} {
  set xs 0.0
  set ys 0.0
  set members [lmap inst $spares { if {![string match "spare_${g}_*" [$inst getName]]} continue; set inst }]
  foreach inst $members {
    set box [$inst getBBox]
    set xs [expr {$xs + [$box xCenter]}]
    set ys [expr {$ys + [$box yCenter]}]
  }
  lappend centres [list [expr {$xs / [llength $members] / $dbu}] [expr {$ys / [llength $members] / $dbu}]]
}
set worst 0.0
set worst_flop ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
  if {[string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set fx [expr {[$box xCenter] / double($dbu)}]
  set fy [expr {[$box yCenter] / double($dbu)}]
  set nearest 1e9
  foreach centre $centres {
    set nearest [expr {min($nearest, hypot([lindex $centre 0] - $fx, [lindex $centre 1] - $fy))}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_flop [$inst getName]
  }
}
set instances [logic_instances $block]
puts [format "spares: %d groups of %d, %d spare cells of %d instances (%.2f%%)" $group $group_size \
  [llength $spares] $instances [expr {100.0 * [llength $spares] / $instances}]]
puts [format "spares: worst flop to group distance %.1f um at %s" $worst $worst_flop]

# DECAP
# Decap cells go into the gaps of the rows, spread evenly along every row segment, until their area
# reaches the share of the standard-cell area.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set decap [$db findMaster $decap_cell]
set decap_width [$decap getWidth]
set decap_area [expr {[$decap getWidth] * [$decap getHeight] / double($dbu * $dbu)}]
set target [expr {int(ceil($decap_share * $cell_area / $decap_area))}]

set gaps {}
set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set spans [lsort -integer -index 0 [expr {[dict exists $occupied [$box yMin]] ? [dict get $occupied [$box yMin]] : {}}]]
  set x [$box xMin]
  foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
    lassign $span start end
    if {$start > [$box xMax]} { set start [$box xMax] }
    if {$start >= $x + $decap_width} {
      lappend gaps [list $x $start [$box yMin] [$row getOrient]]
    }
    set x [expr {max($x, $end)}]
  }
}
set slots 0
foreach gap $gaps {
  lassign $gap start end
  incr slots [expr {($end - $start) / $decap_width}]
}
set stride [expr {max(1.0, double($slots) / $target)}]
set placed 0
set next 0.0
set slot 0
foreach gap $gaps {
  lassign $gap start end y orient
  for {set x $start} {$x + $decap_width <= $end && $placed < $target} {incr x $decap_width} {
    if {$slot >= $next} {
      set inst [odb::dbInst_create $block $decap decap_$placed]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr placed
      set next [expr {$next + $stride}]
    }
    incr slot
  }
}
puts [format "decap: %d %s, %.0f um2 of %.0f um2 of standard cells (%.2f%%)" $placed [$decap getName] \
  [expr {$placed * $decap_area}] $cell_area [expr {100.0 * $placed * $decap_area / $cell_area}]]

global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/spares_decap.odb
write_def $out/spares_decap.def
write_verilog $out/microburst.v
