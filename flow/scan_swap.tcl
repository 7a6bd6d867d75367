source flow/settings.tcl
set out $::env(FLOW_OUT)

foreach lib $slow_libs { read_liberty $lib }
read_db $::env(FLOW_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Each flop is rebuilt as its scan twin under the same name and in the same group of the floorplan, with
# the scan enable from its port. The scan inputs stay open until the chains are stitched by location after
# global placement.
set flops [lmap inst [$block getInsts] {
  if {![dict exists $scan_flops [[$inst getMaster] getName]]} continue
  set inst
}]
foreach inst $flops {
  set master [$db findMaster [dict get $scan_flops [[$inst getMaster] getName]]]
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
}
puts "scan swap: [llength $flops] flops replaced by scan flops"

write_db $out/scan_swap.odb
write_def $out/scan_swap.def
