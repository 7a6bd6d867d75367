# SPINE GEOMETRY
# Spine A lies between macro rows 1 and 2, spine B between rows 3 and 4, and the projection channel in
# column 1 between the frame buffer and the projection memory. Boxes are in database units.
proc spine_macro {block pattern} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[string first $pattern [string map {\\ {}} [$inst getName]]] >= 0} { return $inst }
  }
  error "no macro matches $pattern"
}

# Rectangles less holes, cut into slabs at every x where a hole begins or ends
proc spine_subtract {boxes holes} {
  set result {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set edges [list $x0 $x1]
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx1 <= $x0 || $hx0 >= $x1 || $hy1 <= $y0 || $hy0 >= $y1} continue
      lappend edges [expr {max($hx0, $x0)}] [expr {min($hx1, $x1)}]
    }
    set edges [lsort -integer -unique $edges]
    for {set i 0} {$i < [llength $edges] - 1} {incr i} {
      set left [lindex $edges $i]
      set right [lindex $edges [expr {$i + 1}]]
      set cuts {}
      foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        if {$hx1 <= $left || $hx0 >= $right || $hy1 <= $y0 || $hy0 >= $y1} continue
        lappend cuts [list [expr {max($hy0, $y0)}] [expr {min($hy1, $y1)}]]
      }
      set bottom $y0
      foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut c0 c1
        if {$c0 > $bottom} { lappend result [list $left $bottom $right $c0] }
        set bottom [expr {max($bottom, $c1)}]
      }
      if {$bottom < $y1} { lappend result [list $left $bottom $right $y1] }
    }
  }
  return $result
}

proc spine_geometry {block} {
  set die [$block getDieArea]
  set width [$die xMax]
  set row_1 [[spine_macro $block {g_bank[0]}] getBBox]
  set row_1_middle [[spine_macro $block {g_bank[1]}] getBBox]
  set row_2 [[spine_macro $block {g_bank[3]}] getBBox]
  set row_3 [[spine_macro $block {g_bank[5]}] getBBox]
  set row_4 [[spine_macro $block {g_bank[7]}] getBBox]
  set row_4_east [[spine_macro $block {g_bank[8]}] getBBox]
  set frame [[spine_macro $block u_fbmem] getBBox]
  set projection [[spine_macro $block u_projmem] getBBox]
  set keepout_x $width
  set keepout_y [$die yMax]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set keepout_x [expr {min($keepout_x, [$box xMin])}]
    set keepout_y [expr {min($keepout_y, [$box yMin])}]
  }
  # The memories' register strips are regions of their own and are left out of the spines.
  set strips {}
  foreach region [$block getRegions] {
    if {![string match *.strip [$region getName]]} continue
    foreach box [$region getBoundaries] {
      lappend strips [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # The crossbar stands at the mouth of the vertical channel, between the lanes and the taps of both
  # spines; left to the placer it drifted east towards banks 1 to 4 and drew bank 0's input registers
  # after it, so every lane's tap crossed spine A twice. Spine A keeps the mouth too, since cut out of it
  # the rest of the spine reached 81%. No logic stands just below the mouth, where the wires turn into the
  # channel.
  set reach [expr {round($::crossbar_reach * [$block getDefUnits])}]
  set mouth [list [expr {[$frame xMax] - $reach}] [$row_1 yMax] [expr {[$row_2 xMin] + $reach}] [$row_2 yMin]]
  set funnel [list [$frame xMax] [expr {[$row_2 yMin] - round($::mouth_depth * [$block getDefUnits])}] \
    [$row_2 xMin] [$row_2 yMin]]
  dict set geometry X [spine_subtract [list $mouth] [concat $strips [list $funnel]]]
  # Spine A west of the crossbar's region, under the frame buffer and bank 0
  dict set geometry W [spine_subtract [list [list 0 [$row_1 yMax] [lindex $mouth 0] [$row_2 yMin]]] $strips]
  dict set geometry A [spine_subtract [list [list 0 [$row_1 yMax] $width [$row_2 yMin]]] \
    [concat $strips [list $funnel]]]
  dict set geometry B [spine_subtract [list [list 0 [$row_3 yMax] $width $keepout_y] \
    [list 0 $keepout_y $keepout_x [$row_4 yMin]] \
    [list [$row_4_east xMax] [$row_4 yMin] $keepout_x [$die yMax]]] $strips]
  # The vertical channel's south stretch, between banks 0 and 1 and above the south pins, holds the units
  # that talk to those pins, so that their port nets stay south of the channel's narrow part.
  dict set geometry S [list [list [$row_1 xMax] [$die yMin] [$row_1_middle xMin] [$row_1 yMax]]]
  dict set geometry P [spine_subtract [list [list [$frame xMin] [$frame yMax] [$frame xMax] [$projection yMin]]] \
    $strips]
  # Lines across the vertical channel at the mouths of the two spines, a little inside the macro rows so
  # that pins on the macros' edges count to their spine.
  set margin [expr {round($::spine_pin_margin * [$block getDefUnits])}]
  dict set geometry south_line [expr {[$row_2 yMin] + $margin}]
  dict set geometry north_line [expr {[$row_3 yMax] - $margin}]
  return $geometry
}

# UNIT ASSIGNMENT
# Each cell whose name starts with a unit's prefix goes to that unit's region (the first rule that fits).
# Cells without a unit name, which synthesis flattened, go where most of the cells, macros and ports
# that they connect to lie, repeated until the assignment settles.
proc spine_rule {name} {
  foreach {pattern region} $::spine_units {
    if {[regexp $pattern $name]} { return $region }
  }
  return ""
}

# Signal nets that vote: clocks and nets wider than the limit (resets, enables) say nothing of place.
proc spine_voting_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set terms [llength [$net getITerms]]
    incr terms [llength [$net getBTerms]]
    if {$terms < 2 || $terms > $::spine_vote_fanout} continue
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" || [[$iterm getMTerm] getName] eq "GATE"} { set clock 1; break }
    }
    if {!$clock} { lappend nets $net }
  }
  return $nets
}

proc spine_vote {inst label cell_nets members} {
  if {![dict exists $cell_nets $inst]} { return "" }
  set score {}
  foreach net [dict get $cell_nets $inst] {
    set list [dict get $members $net]
    set weight [expr {1.0 / ([llength $list] - 1)}]
    foreach other $list {
      if {$other eq $inst || ![dict exists $label $other]} continue
      set region [dict get $label $other]
      if {[dict exists $score $region]} {
        dict set score $region [expr {[dict get $score $region] + $weight}]
      } else {
        dict set score $region $weight
      }
    }
  }
  if {![dict size $score]} { return "" }
  return [lindex [lsort -stride 2 -index 1 -real -decreasing $score] 0]
}

# Register inputs: the gates that feed only the data pins of registers named in spine_register_inputs, all
# of one region, take that region. A cone that reads both spines, such as a select or a carry chain, was
# otherwise cut many times, since moving one of its gates alone leaves no fewer nets split.
proc spine_follow_registers {block label free label_name} {
  upvar $label_name result
  set result $label
  set taken {}
  foreach {pattern depth} $::spine_register_inputs {
    set cone {}
    set front {}
    foreach inst [$block getInsts] {
      if {![regexp $pattern [string map {\\ {}} [$inst getName]]] || ![dict exists $label $inst]} continue
      set data [$inst findITerm D]
      if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
      dict set cone $inst [dict get $label $inst]
      lappend front [list [$data getNet] [dict get $label $inst]]
    }
    for {set level 0} {$level < $depth && [llength $front]} {incr level} {
      set next {}
      foreach item $front {
        lassign $item net region
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} continue
          set gate [$iterm getInst]
          if {[dict exists $result $gate] || [[$gate getMaster] isBlock] || [$gate findITerm CLK] ne "NULL"} continue
          # Every reader of the gate's output lies in the cone, in the same region
          set inside 1
          foreach reader [$net getITerms] {
            if {[$reader isOutputSignal]} continue
            set other [$reader getInst]
            if {![dict exists $cone $other] || [dict get $cone $other] ne $region} { set inside 0 }
          }
          if {!$inside || [llength [$net getBTerms]]} continue
          dict set cone $gate $region
          dict set result $gate $region
          dict set taken $gate 1
          foreach input [$gate getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [list [$input getNet] $region] }
          }
        }
      }
      set front $next
    }
  }
  puts "spines: [dict size $taken] gates follow the registers that they feed"
  return [lmap inst $free { if {[dict exists $taken $inst]} continue; set inst }]
}

proc spine_assign {block} {
  set label {}
  set free {}
  foreach inst [$block getInsts] {
    set region [spine_rule [string map {\\ {}} [$inst getName]]]
    if {$region ne ""} {
      dict set label $inst $region
    } elseif {![[$inst getMaster] isBlock]} {
      lappend free $inst
    }
  }
  foreach bterm [$block getBTerms] {
    dict set label $bterm A
  }
  set free [spine_follow_registers $block $label $free label]

  # Members of each voting net, and the nets of each free cell
  set members {}
  set cell_nets {}
  foreach net [spine_voting_nets $block] {
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list $inst
      dict lappend cell_nets $inst $net
    }
    foreach bterm [$net getBTerms] { lappend list $bterm }
    dict set members $net $list
  }

  # Waves: a free cell next to placed ones takes the region with the largest share of its nets' other
  # pins, all of a wave at once, so that regions grow outward from the named registers. Passes then
  # review every free cell, each choice counting at once for the next, until they settle.
  set named [dict size $label]
  set waves 0
  while {1} {
    set wave {}
    foreach inst $free {
      if {[dict exists $label $inst]} continue
      set best [spine_vote $inst $label $cell_nets $members]
      if {$best ne ""} { lappend wave $inst $best }
    }
    if {![llength $wave]} break
    foreach {inst best} $wave { dict set label $inst $best }
    incr waves
  }
  puts "spines: $waves waves from the named cells"
  for {set pass 0} {$pass < $::spine_vote_passes} {incr pass} {
    set changes 0
    foreach inst $free {
      if {![dict exists $label $inst]} continue
      set best [spine_vote $inst $label $cell_nets $members]
      if {$best ne "" && [dict get $label $inst] ne $best} {
        dict set label $inst $best
        incr changes
      }
    }
    puts "spines: review pass $pass, $changes cells changed region"
    if {$changes == 0} break
  }

  # Moves: a free cell changes region where that leaves fewer nets split between regions, counting each
  # net by the number of regions that it reaches beyond the first. This cuts a cone of flattened logic
  # where it has fewest wires, which the shares alone do not find.
  set count {}
  dict for {net list} $members {
    set regions {}
    foreach object $list {
      if {[dict exists $label $object]} { dict incr regions [dict get $label $object] }
    }
    dict set count $net $regions
  }
  for {set pass 0} {$pass < $::spine_vote_passes} {incr pass} {
    set moves 0
    foreach inst $free {
      if {![dict exists $label $inst] || ![dict exists $cell_nets $inst]} continue
      set from [dict get $label $inst]
      set gain {}
      foreach net [dict get $cell_nets $inst] {
        set regions [dict get $count $net]
        set alone [expr {[dict get $regions $from] == 1}]
        foreach to {A B P} {
          if {$to eq $from} continue
          set change [expr {([dict exists $regions $to] ? 0 : 1) - $alone}]
          dict incr gain $to [expr {-$change}]
        }
      }
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $gain] 0]
      if {[dict get $gain $best] <= 0} continue
      foreach net [dict get $cell_nets $inst] {
        set regions [dict get $count $net]
        dict incr regions $from -1
        if {[dict get $regions $from] == 0} { dict unset regions $from }
        dict incr regions $best
        dict set count $net $regions
      }
      dict set label $inst $best
      incr moves
    }
    puts "spines: move pass $pass, $moves cells moved"
    if {$moves == 0} break
  }

  # Cells that no voting net reaches (ties, constant drivers) stay in spine A beside the ports.
  set left 0
  foreach inst $free {
    if {![dict exists $label $inst]} {
      dict set label $inst A
      incr left
    }
  }
  puts "spines: $named cells, macros and ports by unit name, [llength $free] cells by connection, $left by default"
  return $label
}

# FENCES
# One inclusive region a spine. Cells that sit in a memory's strip already keep it, since the strips lie
# inside the spines.
proc spine_fence {block label} {
  set geometry [spine_geometry $block]
  foreach name {A B P X S W} {
    set region [odb::dbRegion_create $block "spine_$name"]
    foreach box [dict get $geometry $name] { odb::dbBox_create $region {*}$box }
    $region setRegionType INCLUSIVE
    dict set groups $name [odb::dbGroup_create $region "spine_$name.cells"]
  }
  set counts {A 0 B 0 P 0 X 0 S 0 W 0}
  dict for {object name} $label {
    if {[$object getTypeName] ne "dbInst"} continue
    if {[[$object getMaster] isBlock] || [$object getGroup] ne "NULL"} continue
    [dict get $groups $name] addInst $object
    dict incr counts $name
  }
  dict for {name count} $counts { puts "spines: $count cells fenced in spine_$name" }
}

# CROSSINGS AND DENSITY
# A net with pins in both spines (or the macro rows beyond them) runs through the vertical channel. The
# count across each line at a spine's mouth adds the nets to the projection channel and to repeaters in
# the vertical channel. The first count is returned.
proc spine_pin_y {object} {
  if {[$object getTypeName] eq "dbBTerm"} {
    return [[$object getBBox] yCenter]
  }
  set inst [$object getInst]
  if {[[$inst getMaster] isBlock]} {
    return [[$object getBBox] yCenter]
  }
  return [[$inst getBBox] yCenter]
}

proc spine_report {block stage} {
  set geometry [spine_geometry $block]
  set south [dict get $geometry south_line]
  set north [dict get $geometry north_line]
  set both 0
  set over_south 0
  set over_north 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set low ""
    set high ""
    foreach object [concat [$net getITerms] [$net getBTerms]] {
      set y [spine_pin_y $object]
      if {$low eq "" || $y < $low} { set low $y }
      if {$high eq "" || $y > $high} { set high $y }
    }
    if {$low eq ""} continue
    if {$low < $south && $high > $south} { incr over_south }
    if {$low < $north && $high > $north} { incr over_north }
    if {$low < $south && $high > $north} { incr both }
  }
  puts "spines: $stage: $both signal nets with pins in both spines, limit $::crossing_limit"
  puts "spines: $stage: $over_south nets across the line at the mouth of spine A, $over_north at spine B"

  # Density: cell area of each fence over the row area inside it
  set dbu [$block getDefUnits]
  foreach name {A X W S B P} {
    set boxes [dict get $geometry $name]
    set rows 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      foreach fence $boxes {
        lassign $fence x0 y0 x1 y1
        set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
        set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
        if {$dx > 0 && $dy > 0} { set rows [expr {$rows + double($dx) * $dy}] }
      }
    }
    set cells 0.0
    set members 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
      set area [expr {double([$box getDX]) * [$box getDY]}]
      foreach fence $boxes {
        lassign $fence x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set cells [expr {$cells + $area}]
          break
        }
      }
    }
    puts [format "spines: %s: spine_%s %.0f um2 of cells in %.0f um2 of rows, density %.1f%%" \
      $stage $name [expr {$cells / $dbu / $dbu}] [expr {$rows / $dbu / $dbu}] [expr {100.0 * $cells / max($rows, 1.0)}]]
  }
  return $both
}

# The fences serve global placement. Later steps add buffers that join no group, and the legalizer keeps
# such cells out of every region, so the spine regions go once the cells stand in their spines.
proc spine_unfence {block} {
  foreach region [$block getRegions] {
    if {![string match spine_* [$region getName]]} continue
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] { $group removeInst $inst }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}
