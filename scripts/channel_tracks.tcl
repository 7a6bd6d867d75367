source flow/settings.tcl
source flow/spines.tcl

# DATABASE
# A DEF is read with the kit's views; a database of the flow is read as it is.
set database $::env(CHANNEL_DB)
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs { read_lef $lef }
  read_def $database
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

proc um {value} { format %.2f [expr {$value / double($::dbu)}] }

# CHANNEL
# Between the spines the channel runs from the foot of macro row 2 to the top of row 3. Beside the frame
# buffer it is narrowest; further north the projection channel and the shorter two-port macros open its
# west side. Tracks are counted over the narrow width along the whole length.
set frame [[spine_macro $block u_fbmem] getBBox]
set row_2 [[spine_macro $block {g_bank[3]}] getBBox]
set row_3 [[spine_macro $block {g_bank[5]}] getBBox]
set x0 [$frame xMax]
set x1 [$row_2 xMin]
set y0 [$row_2 yMin]
set y1 [$row_3 yMax]
set narrow_top [$frame yMax]
puts "channel: x [um $x0] to [um $x1] um ([um [expr {$x1 - $x0}]] um), y [um $y0] to [um $y1] um, narrowest below [um $narrow_top] um"

# TRACKS
# A track counts where a wire of the layer's width keeps its spacing to both macro edges.
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach name $layers {
  set layer [$tech findLayer $name]
  set width [$layer getWidth]
  set spacing [$layer getSpacing]
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternX 0] origin - pitch
  set first [expr {int(ceil(($x0 + $spacing + $width / 2.0 - $origin) / double($pitch)))}]
  set last [expr {int(floor(($x1 - $spacing - $width / 2.0 - $origin) / double($pitch)))}]
  dict set track $name [dict create origin $origin pitch $pitch first $first last $last \
    reach [expr {$spacing + $width / 2.0}] direction [$layer getDirection]]
}

# SHAPES IN THE CHANNEL
# Each shape on Metal1 to Metal5 that overlaps the channel is kept as kind, net and box. Vias add their
# metal on both layers, since a pad blocks a track as a wire does.
foreach name $layers { set shapes($name) {} }
proc keep {layer kind net xl yl xh yh} {
  global x0 x1 y0 y1 shapes
  if {![info exists shapes($layer)]} return
  if {$xh <= $x0 || $xl >= $x1 || $yh <= $y0 || $yl >= $y1} return
  dict set shapes($layer) [list $kind $net $xl $yl $xh $yh] 1
}
proc keep_via {via kind net xl yl} {
  set frame [$via getBBox]
  set dx [expr {$xl - [$frame xMin]}]
  set dy [expr {$yl - [$frame yMin]}]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    keep [$layer getName] $kind $net [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
      [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
  }
}

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          keep_via $via supply [$net getName] [$box xMin] [$box yMin]
        } else {
          keep [[$box getTechLayer] getName] supply [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set kind [expr {$type eq "CLOCK" ? "clock" : "signal"}]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        keep_via $via $kind [$net getName] [$box xMin] [$box yMin]
      } else {
        keep [[$shape getTechLayer] getName] $kind [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
set routed 0
foreach name $layers {
  set shapes($name) [dict keys $shapes($name)]
  foreach shape $shapes($name) {
    if {[lindex $shape 0] ne "supply"} { incr routed }
  }
}
puts "channel: $routed signal and clock shapes on Metal1 to Metal5"
if {!$routed} { puts "channel: no routed wires, so only the crossings are counted" }

# Tracks that a shape blocks, as the first and last index of the layer's grid within the channel
proc blocked {name xl xh} {
  global track
  dict with track $name {}
  set low [expr {int(floor(($xl - $reach - $origin) / double($pitch))) + 1}]
  set high [expr {int(ceil(($xh + $reach - $origin) / double($pitch))) - 1}]
  return [list [expr {max($low, $first)}] [expr {min($high, $last)}]]
}

# CUT LINES
# At each height, the tracks of each layer that a shape crossing the line blocks, by kind. Supply wins over
# clock and clock over signal where two block the same track. Lines run every 50 um (CHANNEL_STEP) from
# the channel's foot; the raster below takes every track row to find the worst one.
proc cut {name y} {
  global shapes
  set taken {}
  set nets {}
  foreach shape $shapes($name) {
    lassign $shape kind net xl yl xh yh
    if {$yl > $y || $yh < $y} continue
    lassign [blocked $name $xl $xh] low high
    for {set index $low} {$index <= $high} {incr index} {
      if {![dict exists $taken $index] || $kind eq "supply" || ($kind eq "clock" && [dict get $taken $index] eq "signal")} {
        dict set taken $index $kind
      }
    }
    if {$kind ne "supply"} { dict set nets $net 1 }
  }
  set count {signal 0 clock 0 supply 0}
  dict for {index kind} $taken { dict incr count $kind }
  return [list $count [dict keys $nets]]
}

proc tracks {name} {
  dict with ::track $name {}
  return [expr {$last - $first + 1}]
}

set step 50.0
if {[info exists ::env(CHANNEL_STEP)]} { set step $::env(CHANNEL_STEP) }
set step [expr {round($step * $dbu)}]
set lines {}
for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} { lappend lines $y }
if {$routed} {
  puts ""
  puts "cut lines: tracks blocked by signal / clock / supply wires crossing each line, and nets crossing it"
  puts [format "%-9s %-9s %s" "y (um)" part [join [lmap name $layers {format "%-15s" $name}] " "]]
  foreach y $lines {
    set part [expr {$y < $narrow_top ? "narrow" : "open west"}]
    set row {}
    set all {}
    foreach name $layers {
      lassign [cut $name $y] count nets
      lappend row [format "%-15s" [join [dict values $count] /]]
      foreach net $nets { dict set all $net 1 }
      dict set line_nets $y $name [llength $nets]
    }
    dict set line_nets $y all [dict size $all]
    dict set line_sets $y $all
    puts [format "%-9s %-9s %s %d nets" [um $y] $part [join $row " "] [dict size $all]]
  }
}

# RASTER
# Every layer is cut into the rows of the horizontal track grid (0.42 um) and its tracks across (0.48 um). A shape marks
# the cells that it blocks: across the wire for the layer's tracks and along it for the rows. Supply ranks
# above clock and clock above signal. The union gives the occupancy without counting overlaps twice.
lassign [[$block findTrackGrid [$tech findLayer Metal2]] getGridPatternY 0] row_origin - row_pitch
set base [expr {$row_origin + int(ceil(($y0 - $row_origin) / double($row_pitch))) * $row_pitch}]
set rows [expr {($y1 - $base) / $row_pitch}]
set narrow_rows [expr {($narrow_top - $base) / $row_pitch}]
foreach name $layers {
  dict with track $name {}
  set empty [lrepeat [expr {$last - $first + 1}] 0]
  for {set row 0} {$row <= $rows} {incr row} { set raster($name,$row) $empty }
  foreach shape $shapes($name) {
    lassign $shape kind net xl yl xh yh
    set rank [dict get {signal 1 clock 2 supply 3} $kind]
    if {$direction eq "VERTICAL"} {
      lassign [blocked $name $xl $xh] low high
      set low_row [expr {int(ceil(($yl - $base) / double($row_pitch)))}]
      set high_row [expr {int(floor(($yh - $base) / double($row_pitch)))}]
    } else {
      set low [expr {max($first, int(ceil(($xl - $origin) / double($pitch))))}]
      set high [expr {min($last, int(floor(($xh - $origin) / double($pitch))))}]
      set low_row [expr {int(floor(($yl - $reach - $base) / double($row_pitch))) + 1}]
      set high_row [expr {int(ceil(($yh + $reach - $base) / double($row_pitch))) - 1}]
    }
    set low_row [expr {max(0, $low_row)}]
    set high_row [expr {min($rows, $high_row)}]
    for {set row $low_row} {$row <= $high_row} {incr row} {
      for {set index $low} {$index <= $high} {incr index} {
        set column [expr {$index - $first}]
        if {[lindex $raster($name,$row) $column] < $rank} { lset raster($name,$row) $column $rank }
      }
    }
  }
}

# Tracks of a row by kind
proc row_use {name row} {
  set use {0 0 0 0}
  foreach rank $::raster($name,$row) { lset use $rank [expr {[lindex $use $rank] + 1}] }
  return [lrange $use 1 3]
}

if {$routed} {
  set vertical [lmap name $layers { if {[dict get $track $name direction] ne "VERTICAL"} continue; set name }]

  # Worst row of the narrow part, for each vertical layer and for all of them together
  set worst_total -1
  for {set row 0} {$row <= $narrow_rows} {incr row} {
    set sum {0 0 0}
    foreach name $vertical {
      set use [row_use $name $row]
      dict set by_row $name $row $use
      set sum [lmap a $sum b $use { expr {$a + $b} }]
    }
    set total [tcl::mathop::+ {*}$sum]
    if {$total > $worst_total} {
      set worst_total $total
      set worst_row $row
      set worst_sum $sum
    }
  }

  puts ""
  puts "layers: narrow part, [um $base] to [um $narrow_top] um; worst row and occupancy are signal/clock/supply"
  puts [format "%-7s %-10s %-10s %-24s %-14s %-24s" layer direction tracks "worst row" "free of supply" "occupancy by length %"]
  set totals {0 0}
  foreach name $layers {
    dict with track $name {}
    set cells 0
    set use {0 0 0}
    set supplied {}
    for {set row 0} {$row <= $narrow_rows} {incr row} {
      set use [lmap a $use b [row_use $name $row] { expr {$a + $b} }]
      incr cells [llength $raster($name,$row)]
      set column 0
      foreach rank $raster($name,$row) {
        if {$rank == 3} { dict set supplied $column 1 }
        incr column
      }
    }
    set occupied [join [lmap value $use { format %.1f [expr {100.0 * $value / $cells}] }] /]
    set line -
    set free -
    if {$direction eq "VERTICAL"} {
      set best -1
      dict for {row use} [dict get $by_row $name] {
        if {[tcl::mathop::+ {*}$use] > $best} {
          set best [tcl::mathop::+ {*}$use]
          set line "[join $use /] at [um [expr {$base + $row * $row_pitch}]]"
        }
      }
      set free [expr {[tracks $name] - [dict size $supplied]}]
      lset totals 0 [expr {[lindex $totals 0] + [tracks $name]}]
      lset totals 1 [expr {[lindex $totals 1] + $free}]
    }
    set count [expr {$direction eq "VERTICAL" ? [tracks $name] : "[expr {$narrow_rows + 1}] along"}]
    puts [format "%-7s %-10s %-10s %-24s %-14s %s" $name [string tolower $direction] $count $line $free $occupied]
  }
  lassign $totals all free
  lassign $worst_sum signal clock supply
  set worst_free [expr {$all - $signal - $clock - $supply}]
  puts [format "vertical layers: %d tracks, %d free of supply; worst row at %s um: %d signal, %d clock, %d supply, %d free (%.1f%% used)" \
    $all $free [um [expr {$base + $worst_row * $row_pitch}]] $signal $clock $supply \
    [expr {$all - $signal - $clock - $supply}] [expr {100.0 * ($signal + $clock + $supply) / $all}]]
  foreach name $vertical {
    puts "vertical layers: $name at that row [join [dict get $by_row $name $worst_row] /]"
  }

  # Nets on each layer at the busiest cut line of the narrow part
  set narrow_lines [lmap y $lines { if {$y >= $narrow_top} continue; set y }]
  set busiest [lindex $narrow_lines 0]
  foreach y $narrow_lines {
    if {[dict get $line_nets $y all] > [dict get $line_nets $busiest all]} { set busiest $y }
  }
  puts "nets: [dict get $line_nets $busiest all] signal and clock nets cross the line at [um $busiest] um, by layer\
    [join [lmap name $layers {format "%s %d" $name [dict get $line_nets $busiest $name]}] {, }]"
  set through [dict get $line_sets [lindex $narrow_lines 0]]
  foreach y [lrange $narrow_lines 1 end] {
    set through [dict filter $through script {net -} { dict exists [dict get $line_sets $y] $net }]
  }
  puts "nets: [dict size $through] cross every line of the narrow part, the rest end or turn in it"
}

# SPARE GROUPS AT THE CHANNEL'S ENDS
set spare_reach 150.0
set centres {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_[0-9]+$} [$inst getName] - group]} continue
  set box [$inst getBBox]
  dict lappend centres $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set near {}
dict for {group points} $centres {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
  set dx [expr {max($x0 - $x, 0, $x - $x1)}]
  set distance [expr {min(hypot($dx, $y - $y0), hypot($dx, $y - $y1)) / $dbu}]
  if {$distance <= $spare_reach} {
    lappend near [list $group [llength $points] [um $x] [um $y] [format %.0f $distance]]
  }
}
puts ""
puts "spares: [dict size $centres] groups, [llength $near] within $spare_reach um of the channel's ends (group, cells, x, y, distance in um)"
foreach entry [lsort -real -index 4 $near] { puts "spares: [join $entry { }]" }

# CROSSINGS BY GROUP
# The flow check's count: a net with pins below the line at spine A's mouth and above the line at spine
# B's. Repeaters that the flow inserted are looked through, so a routed database counts connections. A
# net that synthesis named takes the name of the first named register or macro pin of its fan-out.
set geometry [spine_geometry $block]
set south [dict get $geometry south_line]
set north [dict get $geometry north_line]
set repeater_names {^(rebuffer|load_slew|max_cap|max_length|fanout|remap|input|output|wire|split|hold|clkbuf|clkload)[0-9_]}
set repeater_masters {^sg13g2_(buf|inv|dlygate)}

proc pin_y {iterm} {
  set inst [$iterm getInst]
  set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc repeater {inst} {
  expr {[regexp $::repeater_names [$inst getName]] && [regexp $::repeater_masters [[$inst getMaster] getName]]}
}

# Connections: nets joined through repeaters
proc root {net} {
  global parent
  while {$parent($net) ne $net} {
    set parent($net) $parent($parent($net))
    set net $parent($net)
  }
  return $net
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set parent([$net getName]) [$net getName]
}
set repeaters 0
foreach inst [$block getInsts] {
  if {![repeater $inst]} continue
  incr repeaters
  set joined {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} continue
    lappend joined [root [[$iterm getNet] getName]]
  }
  foreach other [lrange $joined 1 end] { set parent($other) [lindex $joined 0] }
}

set span {}
set driver {}
set members {}
set ports {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set key [root [$net getName]]
  foreach iterm [$net getITerms] {
    if {[repeater [$iterm getInst]]} continue
    set y [pin_y $iterm]
    dict lappend span $key $y
    if {[$iterm isOutputSignal]} { dict set driver $key $iterm }
    dict lappend members $key $iterm
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    dict lappend span $key [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend ports $key [$bterm getName]
  }
}

# First named register or macro pin in the fan-out, breadth first through unnamed gates. Scan, clock and
# reset pins are passed over, since they say nothing of the function.
proc named_sink {iterms} {
  set front $iterms
  set seen {}
  for {set level 0} {$level < 12 && [llength $front]} {incr level} {
    set next {}
    foreach iterm $front {
      if {[[$iterm getMTerm] getName] in {SCD SCE CLK RESET_B}} continue
      set inst [$iterm getInst]
      set name [string map {\\ {}} [$inst getName]]
      if {[regexp {^u_} $name]} { return "$name/[[$iterm getMTerm] getName]" }
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach reader [[$output getNet] getITerms] {
          if {![$reader isOutputSignal]} { lappend next $reader }
        }
      }
    }
    set front $next
  }
  return ""
}

# Groups in the order of the plan's list, then those that it does not name
set groups {
  "crossbar taps and base, banks 5 to 8"     {^u_accum\.u_xbar\.}
  "readout word, tags and quotient"          {^u_readout\.}
  "BIST bus and flags"                       {(?i)bist}
  "status and results (core, ring, registration)" {^u_(seq|register|ring)\.|^u_accum\.u_scatter\.}
  "ring and test ports on the south edge"    {^(ring_in_|ring_out_|scan_|test_)}
  "bank address and write logic"             {^u_accum\.g_bank}
  "clocks"                                   {^clock:}
  "resets"                                   {^reset:}
  "constants"                                {^constant:}
}
set counts {}
set crossings 0
dict for {key ys} $span {
  if {[tcl::mathfunc::min {*}$ys] >= $south || [tcl::mathfunc::max {*}$ys] <= $north} continue
  incr crossings
  set name [string map {\\ {}} $key]
  if {[dict exists $driver $key]} {
    set name [string map {\\ {}} [[[dict get $driver $key] getNet] getName]]
  }
  set label $name
  if {[dict exists $ports $key]} {
    set label [lindex [dict get $ports $key] 0]
  }
  set sinks [expr {[dict exists $members $key] ? [dict get $members $key] : {}}]
  set kinds {}
  foreach iterm $sinks { dict incr kinds [[$iterm getMTerm] getName] }
  if {[regexp {clk$} $label] || [dict exists $kinds CLK] && [dict get $kinds CLK] * 2 > [llength $sinks]} {
    set label "clock:$name"
  }
  if {[dict exists $kinds RESET_B] && [dict get $kinds RESET_B] * 2 > [llength $sinks]} { set label "reset:$name" }
  if {[dict exists $driver $key]} {
    set master [[[dict get $driver $key] getInst] getMaster]
    set pin [[[dict get $driver $key] getMTerm] getName]
    if {$pin eq "GCLK"} { set label "clock:$name" }
    if {[regexp {tie} [$master getName]]} { set label "constant:$name" }
  }
  if {[regexp {^_[0-9]+_$|^net[0-9]+$} $label]} {
    set readers [lmap iterm $sinks { if {[$iterm isOutputSignal]} continue; set iterm }]
    set found [named_sink $readers]
    if {$found ne ""} { set label $found }
  }
  set group "logic cones split between the spines"
  foreach {title pattern} $groups {
    if {[regexp $pattern $label]} { set group $title; break }
  }
  dict incr counts $group
  dict lappend examples $group $label
  if {[info exists ::env(CHANNEL_LIST)]} { puts "crossing: $group: $name $label" }
}
puts ""
puts "crossings: $crossings connections with pins in both spines ($repeaters repeaters looked through), limit $crossing_limit"
foreach title [concat [dict keys $groups] [list "logic cones split between the spines"]] {
  if {![dict exists $counts $title]} continue
  set sample [lsort -unique [lmap label [dict get $examples $title] {
    regsub -all {\[[0-9]+\]} [regsub {^(clock|reset|constant):} $label {}] {[]}
  }]]
  puts [format "crossings: %4d  %-48s %s" [dict get $counts $title] $title [join [lrange $sample 0 5] " "]]
}

# BUDGET
# With CHANNEL_LEAST_FREE the run fails when the busiest row of the routed channel keeps fewer free tracks.
if {[info exists ::env(CHANNEL_LEAST_FREE)]} {
  if {![info exists worst_free]} {
    puts "channel check: could not run: no routed wires in the channel"
    exit 2
  }
  if {$worst_free < $::env(CHANNEL_LEAST_FREE)} {
    puts "FAILED channel: $worst_free free tracks at the busiest row, fewer than $::env(CHANNEL_LEAST_FREE)"
    exit 1
  }
  puts "channel check: passed, $worst_free free tracks at the busiest row, at least $::env(CHANNEL_LEAST_FREE)"
}
