source flow/settings.tcl
source flow/backend_settings.tcl
set out $::env(FLOW_OUT)
set_thread_count $layout_threads

foreach lib $slow_libs { read_liberty $lib }
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

set rows [$block getRows]
set row_bottoms [lsort -integer -unique [lmap row $rows { [$row getBBox] yMin }]]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site [[[lindex $rows 0] getSite] getWidth]

# Start and end of every gap between cells at one row height, within start and end.
proc gaps_between {cells start end} {
  set gaps {}
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell cell_start cell_end
    if {$cell_end <= $start || $cell_start >= $end} continue
    if {$cell_start > $start} { lappend gaps [list $start $cell_start] }
    set start [expr {max($start, $cell_end)}]
  }
  if {$end > $start} { lappend gaps [list $start $end] }
  return $gaps
}

# OCCUPIED SITES
set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach bottom $row_bottoms {
    if {$bottom >= [$box yMax] || $bottom + $row_height <= [$box yMin]} continue
    dict lappend occupied $bottom [list [$box xMin] [$box xMax]]
  }
}
proc cells_at {bottom} {
  global occupied
  return [expr {[dict exists $occupied $bottom] ? [dict get $occupied $bottom] : {}}]
}

# OPEN AREAS FOR ACTIV FILL
# Where a stretch of a row is free of cells in the row that shares its NWell too, as in the vertical channel,
# both rows are cut there and the GDS stage draws Activ fill, which is denser than any cell of the library.
# The two rows are cut alike, and every cut starts on a grid of eight sites and ends four sites off it. Where
# the ends of neighbouring rows were staggered by a site or two, the NWell and pSD of the cells left beside
# the cuts broke the kit's spacing (NW.b, pSD.b); now they are aligned or at least four sites apart.
set open_length [expr {round(10.0 * $dbu)}]
set open_step [expr {8 * $site}]
set die [$block getDieArea]
set free {}
foreach bottom $row_bottoms {
  dict set free $bottom [gaps_between [cells_at $bottom] [$die xMin] [$die xMax]]
}
proc common {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set start [expr {max([lindex $a 0], [lindex $b 0])}]
      set end [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$end > $start} { lappend result [list $start $end] }
    }
  }
  return $result
}
set open_area 0
set open_count 0
foreach row $rows {
  set box [$row getBBox]
  set bottom [$box yMin]
  set partner [expr {[$row getOrient] eq "R0" ? $bottom + $row_height : $bottom - $row_height}]
  if {![dict exists $free $partner]} continue
  set open {}
  foreach span [common [dict get $free $bottom] [dict get $free $partner]] {
    lassign $span start end
    set start [expr {[$die xMin] + (($start - [$die xMin] + $open_step - 1) / $open_step) * $open_step}]
    set end [expr {[$die xMin] + (($end - [$die xMin] - $open_step / 2) / $open_step) * $open_step + $open_step / 2}]
    if {$end - $start >= $open_length && $end > [$box xMin] && $start < [$box xMax]} {
      lappend open [list [expr {max($start, [$box xMin])}] [expr {min($end, [$box xMax])}]]
    }
  }
  if {![llength $open]} continue
  set name [$row getName]
  set orient [$row getOrient]
  set master [$row getSite]
  set segments [gaps_between $open [$box xMin] [$box xMax]]
  odb::dbRow_destroy $row
  set part 0
  foreach segment $segments {
    lassign $segment start end
    if {$end - $start < $site} continue
    odb::dbRow_create $block ${name}_$part $master $start $bottom $orient HORIZONTAL [expr {($end - $start) / $site}] $site
    incr part
  }
  foreach span $open {
    incr open_area [expr {([lindex $span 1] - [lindex $span 0]) * $row_height}]
    incr open_count
  }
}
puts [format "fill: %d row stretches left open for Activ fill, %.0f um2" $open_count [expr {$open_area / double($dbu * $dbu)}]]

# ROUTED METAL1
# Every Metal1 shape of the signal wires, via landings included, and every Metal1 obstruction, widened by
# the Metal1 spacing (M1.b) and kept by row.
set spacing [expr {round(0.18 * $dbu)}]
set metal1_blocks {}
proc block_metal1 {x0 y0 x1 y1} {
  global row_bottoms row_height spacing metal1_blocks
  foreach bottom $row_bottoms {
    if {$bottom >= $y1 || $bottom + $row_height <= $y0} continue
    dict lappend metal1_blocks $bottom [list [expr {$x0 - $spacing}] [expr {$x1 + $spacing}]]
  }
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      if {[[$shape getTechLayer] getName] eq "Metal1"} {
        block_metal1 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    lassign [$shape getViaXY] x y
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "Metal1"} {
        block_metal1 [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "Metal1"} {
    block_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# DECAP IN FREE SITES
# Decap cells take the free sites before the filler cells, for their Activ and their capacitance. Routed
# Metal1 in a gap splits it, because a decap placed over it would short or crowd the wire. Each gap takes
# the mix of the two sizes that covers most of its sites.
set large [$db findMaster sg13g2_decap_8]
set small [$db findMaster sg13g2_decap_4]
set large_sites [expr {[$large getWidth] / $site}]
set small_sites [expr {[$small getWidth] / $site}]
set decap_count 0
set decap_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set bottom [$box yMin]
  set blocked [concat [cells_at $bottom] [expr {[dict exists $metal1_blocks $bottom] ? [dict get $metal1_blocks $bottom] : {}}]]
  foreach gap [gaps_between $blocked [$box xMin] [$box xMax]] {
    lassign $gap start end
    set start [expr {[$box xMin] + (($start - [$box xMin] + $site - 1) / $site) * $site}]
    set sites [expr {($end - $start) / $site}]
    set best {0 0 0}
    for {set count [expr {$sites / $large_sites}]} {$count >= 0 && $count >= $sites / $large_sites - $small_sites} {incr count -1} {
      set small_count [expr {($sites - $count * $large_sites) / $small_sites}]
      set covered [expr {$count * $large_sites + $small_count * $small_sites}]
      if {$covered > [lindex $best 0]} { set best [list $covered $count $small_count] }
    }
    lassign $best covered large_count small_count
    foreach master [concat [lrepeat $large_count $large] [lrepeat $small_count $small]] {
      set inst [odb::dbInst_create $block $master free_decap_$decap_count]
      $inst setOrient [$row getOrient]
      $inst setLocation $start $bottom
      $inst setPlacementStatus PLACED
      set start [expr {$start + [$master getWidth]}]
      incr decap_count
      incr decap_area [expr {[$master getWidth] * [$master getHeight]}]
    }
  }
}
puts [format "fill: %d decap cells in free sites, %.0f um2" $decap_count [expr {$decap_area / double($dbu * $dbu)}]]

# FILLER CELLS
# Activ, metal and TopMetal2 fill are drawn into the GDS after streaming, so the database holds cells and
# wires only.
filler_placement $filler_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_cells} { incr fillers }
}
puts "fill: $fillers filler cells"

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/microburst.v
write_verilog -include_pwr_gnd -remove_cells $filler_cells $out/microburst_supplies.v
