source flow/settings.tcl
set out $::env(FLOW_OUT)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(FLOW_NETLIST)
link_design microburst
read_sdc constraints/layout.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

# CELL AREA
# Flops are counted at the size of the scan flops that replace them after the floorplan.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lappend macros $inst
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_flops $name]} {
    set master [$db findMaster [dict get $scan_flops $name]]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# OUTLINE
# The keep-out takes a share of the outline, so the area left for cells and macros is the outline less that
# share. The outline comes from the cell area of the first RTL freeze. The core, which holds the macros and
# the rows, stands back from it by the margin that the cells' wells and implants need.
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_master [$lib findSite $site]
  }
}
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set keepout_share [expr {$keepout_width_share * $keepout_height_share}]
set outline_area [expr {($outline_cell_area / $utilization + $macro_area) / (1.0 - $keepout_share)}]
set height [expr {round(sqrt($outline_area / $aspect_ratio) / $row_height) * $row_height}]
set width [expr {round($outline_area / $height / $site_width) * $site_width}]
initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "$core_margin_x $core_margin_y [expr {$width - $core_margin_x}] [expr {$height - $core_margin_y}]" -site $site

# The kit's routing pitches, 0.48 um across and 0.42 um along the cell rows, on every signal layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# MACRO ARRANGEMENT
# Four rows of three columns; each pin edge faces a spine. Column 1 takes the frame buffer in row 2 and
# the two-port memories in row 3, where the projection memory faces a channel above the frame buffer.
# Rows 2 and 3, columns 2 and 3, and the two-port memories stand apart by the gaps of the settings. Spine A,
# the tighter one, keeps its height, so the gap between rows 2 and 3 comes out of spine B.
set bank_master [$db findMaster $bank_macro]
set two_port_master [$db findMaster $two_port_macro]
set macro_width [expr {[$bank_master getWidth] / double($dbu)}]
set macro_height [expr {[$bank_master getHeight] / double($dbu)}]
set two_port_height [expr {[$two_port_master getHeight] / double($dbu)}]
set channel [expr {$width - 2 * $core_margin_x - 3 * $macro_width - $macro_gap_x}]
set spine [expr {floor(($height - 2 * $core_margin_y - 4 * $macro_height) / 2 / 0.005) * 0.005}]
set projection_channel [expr {$macro_height - 2 * $two_port_height}]
set row_y [lmap y [list 0.0 [expr {$macro_height + $spine}] [expr {2 * $macro_height + $spine + $macro_gap_y}] \
  [expr {3 * $macro_height + 2 * $spine}]] { expr {$core_margin_y + $y} }]
set column_x [lmap x [list 0.0 [expr {$macro_width + $channel}] [expr {2 * $macro_width + $channel + $macro_gap_x}]] {
  expr {$core_margin_x + $x}
}]

set arrangement {
  {g_bank[0] 1 1 MX 0}
  {g_bank[1] 1 2 MX 0}
  {g_bank[2] 1 3 MX 0}
  {u_fbmem 2 1 R0 0}
  {g_bank[3] 2 2 R0 0}
  {g_bank[4] 2 3 R0 0}
  {u_projmem 3 1 R0 projection}
  {u_fftmem 3 1 MX top}
  {g_bank[5] 3 2 MX 0}
  {g_bank[6] 3 3 MX 0}
  {g_bank[7] 4 1 R0 0}
  {g_bank[8] 4 2 R0 0}
}
set placed {}
foreach entry $arrangement {
  lassign $entry pattern row column orient offset
  set found [lmap inst $macros {
    if {[string first $pattern [string map {\\ {}} [$inst getName]]] < 0} continue
    $inst getName
  }]
  if {[llength $found] != 1} {
    error "macro $pattern: [llength $found] instances match"
  }
  set name [lindex $found 0]
  set x [lindex $column_x [expr {$column - 1}]]
  set y [lindex $row_y [expr {$row - 1}]]
  if {$offset eq "projection"} {
    set y [expr {$y - $macro_gap_y + $projection_channel}]
  } elseif {$offset eq "top"} {
    set y [expr {$y + $macro_height - $two_port_height}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  lappend placed $name
}
if {[llength $placed] != [llength $macros]} {
  error "[llength $macros] macros in the netlist, [llength $placed] placed by the arrangement"
}

# MEMORY REGISTERS
# The registers of each memory wrapper (read data, BIST request and compare) stay in a strip along the
# macro's pin edge, because less than 1 ns is left after the read data and wires to a register across
# the die would take it.
foreach inst $macros {
  set wrapper [string range [$inst getName] 0 end-[string length ".u_macro"]]
  set box [$inst getBBox]
  set depth [expr {round($memory_strip * $dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set strip [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
  } else {
    set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
  }
  set region [odb::dbRegion_create $block "$wrapper.strip"]
  odb::dbBox_create $region {*}$strip
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region "$wrapper.registers"]
  foreach cell [$block getInsts] {
    if {[string first "$wrapper." [$cell getName]] == 0 && $cell ne $inst} {
      $group addInst $cell
    }
  }
}

# GAPS BETWEEN MEMORIES
# The router takes a gap as a channel of a few tracks between the spines and cannot clear the spacing
# violations that its wires leave there, so no signal wire enters a gap below Metal5. The corner where four
# memories meet is the gap of the two diagonal pairs.
set gap_reach [expr {round(10.0 * $dbu)}]
set gaps 0
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    set box {}
    set far 0
    foreach {low high} {xMin xMax yMin yMax} {
      if {[$a $high] <= [$b $low]} {
        lappend box [$a $high] [$b $low]
      } elseif {[$b $high] <= [$a $low]} {
        lappend box [$b $high] [$a $low]
      } else {
        lappend box [expr {max([$a $low], [$b $low])}] [expr {min([$a $high], [$b $high])}]
        continue
      }
      if {[lindex $box end] - [lindex $box end-1] > $gap_reach} { set far 1 }
    }
    lassign $box x0 x1 y0 y1
    if {$far || $x0 == $x1 || $y0 == $y1} continue
    foreach layer {Metal1 Metal2 Metal3 Metal4} {
      odb::dbObstruction_create $block [[$db getTech] findLayer $layer] $x0 $y0 $x1 $y1
    }
    incr gaps
  }
}

# MEMORIES ON METAL4
# The memories' LEF obstructs Metal3 over the whole macro but Metal4 only along its supply stripes, and
# detailed routing could not finish the wires that the global route sent between them. Signal wires cross the
# memories only on Metal5.
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbObstruction_create $block [[$db getTech] findLayer Metal4] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# KEEP-OUT
# Fuse bank in the northeast corner: no cells and no wires on Metal1 to Metal5. Its edges are rounded
# outwards to the site and the grid, so that the reserved fifth and quarter stay whole.
set keepout_x [expr {$width - ceil($width * $keepout_width_share / $site_width) * $site_width}]
set keepout_y [expr {$height - ceil($height * $keepout_height_share / 0.005) * 0.005}]
set keepout [lmap value [list $keepout_x $keepout_y $width $height] {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$keepout
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$keepout
}

# MARGIN
# Wires stay out of the margin between the core and the outline along its length: the vertical layers at the
# west and east edges, the horizontal ones at the south and north. Pins cross it on the other direction.
# The south and north strips stop 0.5 um short of the core, where the edge rows' rails climb to TopMetal1.
set margin_x [expr {round($core_margin_x * $dbu)}]
set margin_y [expr {round(($core_margin_y - 0.5) * $dbu)}]
set die_x [expr {round($width * $dbu)}]
set die_y [expr {round($height * $dbu)}]
foreach layer {Metal2 Metal4} {
  set tech_layer [[$db getTech] findLayer $layer]
  odb::dbObstruction_create $block $tech_layer 0 0 $margin_x $die_y
  odb::dbObstruction_create $block $tech_layer [expr {$die_x - $margin_x}] 0 $die_x $die_y
}
foreach layer {Metal3 Metal5} {
  set tech_layer [[$db getTech] findLayer $layer]
  odb::dbObstruction_create $block $tech_layer 0 0 $die_x $margin_y
  odb::dbObstruction_create $block $tech_layer 0 [expr {$die_y - $margin_y}] $die_x $die_y
}

# VERTICAL CHANNEL
# Between the spines it carries every wire from one to the other, so the placer keeps logic out of it and
# only repeaters go there. Its south stretch beside row 1 leads only to the south pins and holds the ring
# node and the BIST controller.
set channel_x0 [expr {round(([lindex $column_x 0] + $macro_width) * $dbu)}]
set channel_x1 [expr {round([lindex $column_x 1] * $dbu)}]
set blockage [odb::dbBlockage_create $block $channel_x0 [expr {round([lindex $row_y 1] * $dbu)}] \
  $channel_x1 [expr {round(([lindex $row_y 2] + $macro_height) * $dbu)}]]
$blockage setSoft
# Every wire between the spines turns into the channel at spine A's mouth, where the first full route left
# 600 of its 740 signal markers (run R11), so logic stays out of the spine just below it.
set blockage [odb::dbBlockage_create $block $channel_x0 [expr {round(([lindex $row_y 1] - $mouth_depth) * $dbu)}] \
  $channel_x1 [expr {round([lindex $row_y 1] * $dbu)}]]
$blockage setSoft

# ROWS
# Rows beside the keep-out end the Activ apron short of it, and the GDS stage fills the apron with Activ.
# Full rows hold only about 42% Activ, so without the apron the northeast density window, a third keep-out
# and a third memory, ends at the kit's minimum of 25%.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set row_end [expr {[lindex $keepout 0] - round($activ_apron * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $row_end && [$box yMax] > [lindex $keepout 1]} {
    set name [$row getName]
    set origin [$row getOrigin]
    set sites [expr {($row_end - [$box xMin]) / round($site_width * $dbu)}]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site_master [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites \
        [expr {round($site_width * $dbu)}]
    }
  }
}

# PINS
# Pixels enter west at spine A, beside the ingest, and leave east at spine B below the keep-out, beside
# the output stage. The ring, test, clock and reset ports sit on the south edge at the vertical channel.
set spine_a_y0 [expr {[lindex $row_y 0] + $macro_height + $pin_inset}]
set spine_a_y1 [expr {[lindex $row_y 1] - $pin_inset}]
set spine_b_y0 [expr {[lindex $row_y 2] + $macro_height + $pin_inset}]
set spine_b_y1 [expr {$keepout_y - $pin_inset}]
set south_x0 [expr {[lindex $column_x 0] + $macro_width + $pin_inset}]
set south_x1 [expr {[lindex $column_x 1] - $pin_inset}]
set west [lmap port [get_ports pix_in_*] {get_name $port}]
set east [lmap port [get_ports pix_out_*] {get_name $port}]
set south [lmap port [get_ports *] {
  set name [get_name $port]
  if {$name in $west || $name in $east} continue
  set name
}]
set_io_pin_constraint -pin_names $west -region left:$spine_a_y0-$spine_a_y1
set_io_pin_constraint -pin_names $east -region right:$spine_b_y0-$spine_b_y1
set_io_pin_constraint -pin_names $south -region bottom:$south_x0-$south_x1

# The edge rail climbs to TopMetal1 through a via stack at the centre of every TopMetal1 strap, which the
# grid stage builds later. A south pin there would meet the stack's Metal2, so those stretches stay closed.
set exclusions {}
for {set centre [expr {$top_strap_pitch / 4}]} {$centre < $width} {set centre [expr {$centre + $top_strap_pitch / 2}]} {
  if {$centre < $south_x0 - $stack_clearance || $centre > $south_x1 + $stack_clearance} continue
  lappend exclusions -exclude [format "bottom:%.2f-%.2f" [expr {$centre - $stack_clearance}] [expr {$centre + $stack_clearance}]]
}
place_pins -hor_layers $pin_layer_edge -ver_layers $pin_layer_south {*}$exclusions

# SIZES
# Utilization of the outline, as sized, and of the rows' core, which excludes the margin
proc overlap_area {a b} {
  set dx [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set dy [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  expr {($dx > 0 && $dy > 0) ? $dx * $dy : 0.0}
}
set free_area [expr {$width * $height - $macro_area - ($width - $keepout_x) * ($height - $keepout_y)}]
set core [list $core_margin_x $core_margin_y [expr {$width - $core_margin_x}] [expr {$height - $core_margin_y}]]
set core_free [overlap_area $core $core]
set core_free [expr {$core_free - [overlap_area $core [list $keepout_x $keepout_y $width $height]]}]
foreach inst $macros {
  set box [$inst getBBox]
  set core_free [expr {$core_free - [overlap_area $core [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {$value / double($dbu)}
  }]]}]
}
set spine_b_keepout [expr {$keepout_y - [lindex $row_y 2] - $macro_height}]
set fits [expr {$channel >= $least_channel && $spine - $macro_gap_y >= $least_spine}]
puts [format "floorplan: cell area %.0f um2 with scan flops, macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: outline %.2f x %.2f um, %.0f um2, sized for %.0f um2 of cells at %.0f%%" \
  $width $height [expr {$width * $height}] $outline_cell_area [expr {100 * $utilization}]]
puts [format "floorplan: utilization %.2f%% of the outline, %.2f%% of the core inset by %.2f x %.2f um" \
  [expr {100 * $cell_area / $free_area}] [expr {100 * $cell_area / $core_free}] $core_margin_x $core_margin_y]
puts [format "floorplan: spine A %.2f um, spine B %.2f um (%.2f um under the keep-out), projection channel %.2f um" \
  $spine [expr {$spine - $macro_gap_y}] $spine_b_keepout $projection_channel]
puts [format "floorplan: vertical channel %.2f um" $channel]
puts [format "floorplan: memories %.2f um apart across columns and %.2f um across rows, %d gaps closed below Metal5" \
  $macro_gap_x $macro_gap_y $gaps]
puts [format "floorplan: fit test (channel at least %.0f um, spines at least %.0f um): %s" \
  $least_channel $least_spine [expr {$fits ? "holds" : "FAILS, the arrangement needs a redesign"}]]

write_db $out/floorplan.odb
write_def $out/floorplan.def
