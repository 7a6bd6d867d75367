source flow/settings.tcl
source flow/backend_settings.tcl
set out $::env(FLOW_OUT)
set_thread_count $layout_threads

foreach lib $slow_libs { read_liberty $lib }
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# FILLER CELLS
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

# METAL FILL
# Shapes of 1 to 5 um on Metal1 to Metal5, 0.5 um from other metal (the kit asks 0.42 and at most 5 um),
# so that Metal1 and Metal2 reach their density between the cells. The keep-out allows no metal below
# TopMetal1, so fill that lands in it is taken out again.
density_fill -rules flow/fill_rules.json
set keepout {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { set keepout [$blockage getBBox] }
}
set kept 0
set removed 0
foreach fill [$block getFills] {
  set box [$fill getRect]
  if {$keepout ne "" && [$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax]
      && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
    odb::dbFill_destroy $fill
    incr removed
  } else {
    incr kept
  }
}
puts "fill: $kept metal fill shapes, $removed taken out of the keep-out"

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/microburst.v
write_verilog -include_pwr_gnd -remove_cells $filler_cells $out/microburst_supplies.v
