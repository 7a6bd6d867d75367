source flow/settings.tcl
set out $::env(FLOW_OUT)

foreach lib $slow_libs { read_liberty $lib }
read_db $::env(FLOW_IN)

set db [ord::get_db]
set block [ord::get_db_block]

# Driver of a net, or the port that feeds it
proc net_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {net} {
  while {1} {
    set source [net_source $net]
    if {$source eq ""} { error "clock net [$net getName] has no driver" }
    if {[$source getTypeName] eq "dbBTerm"} { return [$source getName] }
    set inst [$source getInst]
    set inputs [lmap iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set iterm
    }]
    set clock_input [lsearch -inline -exact [lmap iterm $inputs {[$iterm getMTerm] getName}] CLK]
    if {$clock_input ne ""} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      error "clock of [$inst getName] passes [[$inst getMaster] getName], which is no gate or buffer"
    }
  }
}

# SCAN FLOPS AND THEIR DOMAINS
set scan_masters [dict values $scan_flops]
set flops [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set inst
}]
foreach inst $flops {
  dict set domain $inst [clock_root [[$inst findITerm CLK] getNet]]
}

# SEGMENTS
# A flop whose output feeds only the data pin of one flop of its domain is stitched just ahead of that
# flop. A synchronizer's first stage is therefore followed by its second and never ends a chain, and its
# output keeps the single reader that the crossing check asks for.
set follower {}
set leader {}
foreach inst $flops {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} continue
  set readers [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $readers] != 1 || [llength [$net getBTerms]] > 0} continue
  set reader [lindex $readers 0]
  set next [$reader getInst]
  if {[[$reader getMTerm] getName] ne "D" || ![dict exists $domain $next]} continue
  if {[dict get $domain $next] ne [dict get $domain $inst] || [dict exists $leader $next]} continue
  dict set follower $inst $next
  dict set leader $next $inst
}
set segments {}
foreach inst $flops {
  if {[dict exists $leader $inst]} continue
  set segment [list $inst]
  while {[dict exists $follower [lindex $segment end]]} {
    lappend segment [dict get $follower [lindex $segment end]]
  }
  lappend segments $segment
}

# ORDER BY LOCATION
# Segments are ordered along east-west bands that alternate in direction, then cut into chains of
# equal length; chains 0 to 6 take the core clock's flops and chain 7 the ring clock's. The sort is
# stable, so the band, sorted last, is the first key and a chain crosses between the spines only once.
set band [expr {round(40.0 * [$block getDefUnits])}]
proc place_key {segment band} {
  lassign [[lindex $segment 0] getLocation] x y
  set row [expr {$y / $band}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}
foreach clock {clk ring_clk} {
  set keyed {}
  foreach segment $segments {
    if {[dict get $domain [lindex $segment 0]] ne $clock} continue
    lappend keyed [list {*}[place_key $segment $band] $segment]
  }
  dict set ordered $clock [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}
set chains {}
set core_flops [llength [concat {*}[dict get $ordered clk]]]
set chain {}
foreach segment [dict get $ordered clk] {
  lappend chain {*}$segment
  if {[llength $chains] < $core_chains - 1 && [llength $chain] * $core_chains >= $core_flops} {
    lappend chains $chain
    set chain {}
  }
}
lappend chains $chain
lappend chains [concat {*}[dict get $ordered ring_clk]]
if {[llength $chains] != $scan_chains} { error "[llength $chains] chains built, $scan_chains planned" }

# STITCHING
set buffer_master [$db findMaster sg13g2_buf_2]
set removed {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set chain [lindex $chains $index]
  if {![llength $chain]} { error "scan chain $index has no flop" }
  set source [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SCD] connect $source
    set source [[$inst findITerm Q] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
      [$inst findITerm Q] connect $source
    }
  }

  # The scan output's constant driver gives way to a buffer from the last flop.
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend removed [$iterm getInst]
      $iterm disconnect
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $port_net
  $buffer setLocation {*}[[lindex $chain end] getLocation]
  $buffer setPlacementStatus PLACED
  puts "scan chain $index: [llength $chain] flops on [dict get $domain [lindex $chain 0]]"
}

# Constant drivers left without a reader, and the tie cells behind them
while {[llength $removed]} {
  set inst [lindex $removed 0]
  set removed [lrange $removed 1 end]
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set loaded 1
    }
  }
  if {$loaded} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} continue
    $iterm disconnect
    if {[$iterm isInputSignal]} {
      set driver [net_source $net]
      if {$driver ne "" && [$driver getTypeName] eq "dbITerm" && [lsearch -exact $removed [$driver getInst]] < 0} {
        lappend removed [$driver getInst]
      }
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      foreach iterm [$net getITerms] { $iterm disconnect }
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}

# LEGAL SITES
# The cells of global placement and the new scan output buffers take legal sites, so that the checks
# after this stage see cells on their rows and rails.
detailed_placement
global_connect

write_db $out/scan_stitch.odb
write_def $out/scan_stitch.def
write_verilog $out/microburst.v
