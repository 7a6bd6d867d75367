source flow/settings.tcl

foreach lib $slow_libs { read_liberty $lib }
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set faults {}

# CONSTRAINTS THAT MATCH NOTHING
# Every query of the constraints is counted while they are read, and an empty answer is a fault.
set queries {get_ports get_pins get_cells get_nets get_clocks}
foreach query $queries {
  rename $query unchecked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [unchecked_QUERY {*}$args]
    if {![llength $found]} {
      lappend ::faults "constraint matches nothing: QUERY $args"
    }
    return $found
  }]
}
read_sdc constraints/layout.sdc
read_sdc constraints/scan.sdc
foreach query $queries {
  rename $query {}
  rename unchecked_$query $query
}

# UNCONSTRAINED ENDPOINTS
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
if {[string trim $unconstrained] ne ""} {
  lappend faults [string trim $unconstrained]
}

# MACROS
# Each macro is fixed, lies inside the core on the manufacturing grid and overlaps no other macro.
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend faults "macro $name is not fixed in place"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getId] < [$inst getId]} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
}

# SUPPLIES
# Every supply pin is on its net, and each net reaches every cell, macro and pin through the grid.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "supply $net: $message"
  }
}

# CROSSINGS OF THE VERTICAL CHANNEL
source flow/spines.tcl
set crossings [spine_report $block "flow check"]
# A miss listed in tb/pending under channel_crossings is reported as open and does not stop the flow.
set crossing_listed 0
if {[file exists tb/pending]} {
  set pending [open tb/pending]
  set crossing_listed [regexp -line {^channel_crossings\s} [read $pending]]
  close $pending
}
if {$crossings > $crossing_limit} {
  if {$crossing_listed} {
    puts "flow check: open, $crossings signal nets with pins in both spines, more than the channel's $crossing_limit (listed in tb/pending)"
  } else {
    lappend faults "$crossings signal nets with pins in both spines, more than the channel's $crossing_limit"
  }
} elseif {$crossing_listed} {
  lappend faults "channel_crossings is listed in tb/pending, but $crossings nets are within $crossing_limit"
}

if {[llength $faults]} {
  puts "flow check: [llength $faults] faults"
  foreach fault [lrange $faults 0 49] { puts "  $fault" }
  exit 1
}
puts "flow check: constraints, endpoints, macros and supplies are clean"
