source flow/settings.tcl
set out $::env(FLOW_OUT)

foreach lib $slow_libs { read_liberty $lib }
read_db $::env(FLOW_IN)

# SUPPLY NETS
# The memories' array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal5 carries the current east and west, TopMetal1 north and south from the feed points. A Metal5
# strap lies over a rail of its own net and is narrower than a row pair, so no rail runs under a strap
# of the other net, where its via stack could not pass. The rails reach TopMetal1 through via stacks
# two cuts wide, which leave the signal layers under the straps open. Rails and straps are two grids:
# in one, the grid's check would look for the rails' connection on Metal5, which runs beside them.
set block [ord::get_db_block]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double([$block getDefUnits])}]
# TopMetal1 straps stand at fixed places from the die's west edge, where the chip lands on them; the grid
# counts its offsets from the core.
set top_strap_offset [expr {$top_strap_pitch / 4 - [[$block getCoreArea] xMin] / double([$block getDefUnits])}]
define_pdn_grid -name rails -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid rails -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid rails -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -starts_with POWER \
  -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}] -offset $top_strap_offset
add_pdn_connect -grid rails -layers {Metal1 TopMetal1} -max_columns 2

# Macro rows 2 and 3 stand back to back. A strap over that seam would take the Metal4 stripes of both
# macros, and their via arrays would meet across it, so the seam falls between two straps, half a pitch
# of one net from the row where the first VDD rail lies over the outline's corner.
set core_y0 [expr {[[$block getCoreArea] yMin] / double([$block getDefUnits])}]
set strap_offset [expr {$row_height + $strap_pitch / 2 - $core_y0}]
define_pdn_grid -name straps -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid straps -layer Metal5 -width $strap_width -pitch $strap_pitch -starts_with POWER \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset
add_pdn_stripe -grid straps -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -starts_with POWER \
  -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}] -offset $top_strap_offset
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# MEMORY GRID
# The memories' supply pins run upright on Metal4 across each macro; the core's Metal5 straps cross them.
define_pdn_grid -name memories -macro -cells [list $bank_macro $two_port_macro] -grid_over_boundary
add_pdn_connect -grid memories -layers {Metal4 Metal5}

pdngen

# SPINES
# The spines keep Metal5 for signals, so the straps that lie between two rows of macros are taken out
# with their vias. The rails there reach TopMetal1 through their own stacks, and the current runs east
# and west over the macros, where the straps are denser. The gaps between memories that face each other hold
# no rows and are no spines.
set dbu [$block getDefUnits]
set macro_spans [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  list [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}]]
set spines {}
set reach [lindex $macro_spans 0 1]
foreach span $macro_spans {
  lassign $span low high
  if {$low - $reach > 2 * round($macro_halo * $dbu)} { lappend spines [list $reach $low] }
  set reach [expr {max($reach, $high)}]
}
set strap_height [expr {round($strap_width * $dbu)}]
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMax] - [$box yMin] != $strap_height} continue
      foreach spine $spines {
        if {[$box yMax] > [lindex $spine 0] && [$box yMin] < [lindex $spine 1]} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "power grid: [llength $spines] spines, [join [lmap spine $spines { format %.2f-%.2f {*}[lmap v $spine { expr {$v / double($dbu)} }] }] {, }] um, $removed strap shapes taken out"

# Where a rail runs under a Metal5 strap of its own net, the rail's stack and the strap each put TopVia1
# cuts on the same crossing, and the two arrays overlap. The smaller one of each overlapping pair goes.
set cut_space [expr {round(0.42 * $dbu)}]
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set cuts {}
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {![string match via5_6_* [$via getName]]} continue
      dict lappend cuts [expr {([$box xMin] + [$box xMax]) / 2 / round($top_strap_width * $dbu)}] $box
    }
    dict for {column boxes} $cuts {
      set boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes]
      set gone {}
      for {set i 0} {$i < [llength $boxes]} {incr i} {
        set first [lindex $boxes $i]
        if {[dict exists $gone $first]} continue
        for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
          set second [lindex $boxes $j]
          if {[$second yMin] >= [$first yMax] + $cut_space} break
          if {[$second xMin] >= [$first xMax] + $cut_space || [$first xMin] >= [$second xMax] + $cut_space} continue
          set area_first [expr {double([$first getDX]) * [$first getDY]}]
          set area_second [expr {double([$second getDX]) * [$second getDY]}]
          dict set gone [expr {$area_first < $area_second ? $first : $second}] 1
        }
      }
      foreach box [dict keys $gone] {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "power grid: $removed TopVia1 arrays taken out where two overlapped"

# The grid makes pins wherever it meets the die edge; the block's supply pins stay on TopMetal1 alone,
# where the chip's TopMetal2 lands.
foreach net {VDD VSS} {
  foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept [lmap box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
        list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }]
      odb::dbBPin_destroy $bpin
      set pin [odb::dbBPin_create $bterm]
      foreach box $kept { odb::dbBox_create $pin {*}$box }
      $pin setPlacementStatus FIRM
    }
  }
}

# FEED POINTS
# The chip's TopMetal2 lands on the westmost and eastmost TopMetal1 strap of each net over the middle of
# macro rows, 1 and 3 in the west and 1 and 2 in the east, below the keep-out. There Metal5 takes the
# current east and west at once; a feed in a spine would first run north or south on one strap.
set rows [lsort -unique -real [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_macro} continue
  expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0 / $dbu}
}]]
foreach net {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set west [tcl::mathfunc::min {*}$centres]
  set east [tcl::mathfunc::max {*}$centres]
  set points [list [list $west [lindex $rows 0]] [list $west [lindex $rows 2]] \
    [list $east [lindex $rows 0]] [list $east [lindex $rows 1]]]
  puts "power grid: feed points of $net: [join [lmap point $points {format {["TopMetal1", %.2f, %.2f]} {*}$point}] {, }]"
}

# PINS CLEAR OF THE GRID
# The floorplan keeps pins off the stacks' places; a pin that still meets a supply shape on its own layer
# stops the flow here, before the router would have to cut the grid.
set clearance [expr {round(0.3 * $dbu)}]
set touching {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach pin [$bpin getBoxes] {
      set layer [[$pin getTechLayer] getName]
      foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
          foreach box [$swire getWires] {
            if {[$box isVia]} {
              set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
              if {[[$via getTopLayer] getName] ne $layer && [[$via getBottomLayer] getName] ne $layer} continue
            } elseif {[[$box getTechLayer] getName] ne $layer} {
              continue
            }
            if {[$box xMin] > [$pin xMax] + $clearance || [$box xMax] < [$pin xMin] - $clearance} continue
            if {[$box yMin] > [$pin yMax] + $clearance || [$box yMax] < [$pin yMin] - $clearance} continue
            lappend touching "[$bterm getName] on $net"
          }
        }
      }
    }
  }
}
if {[llength $touching] > 0} {
  error "power grid: [llength $touching] signal pins meet supply shapes: [join [lsort -unique $touching] {, }]"
}
puts "power grid: no signal pin meets a supply shape"

write_db $out/power_grid.odb
write_def $out/power_grid.def
