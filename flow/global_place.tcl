source flow/settings.tcl
set out $::env(FLOW_OUT)

foreach lib $slow_libs { read_liberty $lib }
read_db $::env(FLOW_IN)
read_sdc constraints/layout.sdc
source $platform/setRC.tcl
set_routing_layers -signal $bottom_signal_layer-$top_signal_layer

# UNIT FENCES
# Each unit's cells are held to the spine that the floorplan assigns it, so that only the planned wires
# cross the vertical channel; the flattened logic follows the cells that it connects.
source flow/spines.tcl
set block [ord::get_db_block]
spine_fence $block [spine_assign $block]

# GLOBAL PLACEMENT
# Timing weights the nets, but the buffers of its trial repairs are not kept: they would join no fence and
# land between the spines. Repair after stitching buffers the placed nets.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

# MEMORY READ PATHS
# Each memory's read data register, and the gates before it, go under the data pin that they read, as
# the bit slices of the memory's unit; detailed placement then keeps them beside the macro.
set dbu [$block getDefUnits]
set depth [expr {round(($macro_halo + ($memory_strip - $macro_halo) / 2) * $dbu)}]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set y [expr {[$macro getOrient] eq "R0" ? [$box yMin] - $depth : [$box yMax] + $depth}]
  foreach pin [$macro getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    set x [[$pin getBBox] xCenter]
    set nets [list [$pin getNet]]
    for {set level 0} {$level < 3 && [llength $nets]} {incr level} {
      set next {}
      foreach net $nets {
        foreach reader [$net getITerms] {
          set cell [$reader getInst]
          if {[$reader isOutputSignal] || [[$cell getMaster] isBlock] || [$cell isFixed]} continue
          $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] \
            [expr {$y - [[$cell getMaster] getHeight] / 2}]
          if {[$cell findITerm CLK] ne "NULL"} continue
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
      set nets $next
    }
  }
}

spine_report $block "global placement"
spine_unfence $block
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out/global_place.odb
write_def $out/global_place.def
