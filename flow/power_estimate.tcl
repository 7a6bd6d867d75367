source flow/settings.tcl
source flow/backend_settings.tcl
set out $::env(FLOW_OUT)
set_thread_count $layout_threads

# TYPICAL CORNER
foreach lib [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib] {
  read_liberty $lib
}
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/scan.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $bottom_signal_layer-$top_signal_layer -clock $bottom_signal_layer-$top_signal_layer
estimate_parasitics -placement
set block [ord::get_db_block]

# WINDOW
lassign $::env(FLOW_WINDOW) window_start window_end
if {![string is double -strict $window_start] || ![string is double -strict $window_end]
    || $window_end <= $window_start} {
  error "power estimate: the window '$::env(FLOW_WINDOW)' is not a start and a later end in ns"
}

# DUMP WITH THE LAYOUT'S NAMES
# The layout is flat and keeps the RTL's paths as dotted names, which read_vcd never forms from the dump's
# scopes. The scopes below the block are therefore folded into dotted names; a scope that is a cell of the
# layout, a memory or a clock gate's cell, keeps its ports as pins of that cell.
set block_scope {microburst_tb dut}
set dump [open $::env(FLOW_VCD)]
set flat_dump $out/window_flat.vcd
set flat [open $flat_dump w]
set scopes {}
set ticks_per_ns ""
set block_found 0
set line_number 0
while {[gets $dump line] >= 0} {
  incr line_number
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]
  if {[lindex $words end] ne {$end} && $keyword ne ""} {
    error "power estimate: unparsed line $line_number of the dump: $line"
  }
  switch -- $keyword {
    {$date} - {$version} - {$comment} {}
    {$timescale} {
      if {![regexp {^(1|10|100) ?(s|ms|us|ns|ps|fs)$} [join [lrange $words 1 end-1]] -> step unit]} {
        error "power estimate: unparsed time scale of the dump: $line"
      }
      set ticks_per_ns [expr {[dict get {s 1e-9 ms 1e-6 us 1e-3 ns 1.0 ps 1e3 fs 1e6} $unit] / $step}]
    }
    {$scope} {
      lappend scopes [lindex $words 2]
      if {$scopes eq $block_scope} {
        set block_found 1
      }
      if {[llength $scopes] > [llength $block_scope]} continue
    }
    {$upscope} {
      set inside [expr {[llength $scopes] > [llength $block_scope]}]
      set scopes [lrange $scopes 0 end-1]
      if {$inside} continue
    }
    {$var} {
      if {[llength $words] ni {6 7}} {
        error "power estimate: unparsed line $line_number of the dump: $line"
      }
      set path [join [lrange $scopes [llength $block_scope] end] .]
      if {$path ne ""} {
        set cell [$block findInst [string map {[ \\[ ] \\]} $path]]
        set divider [expr {$cell eq "NULL" ? "." : "/"}]
        set line [join [lreplace $words 4 4 $path$divider[lindex $words 4]]]
      }
    }
    {$enddefinitions} {
      break
    }
    "" {}
    default {
      error "power estimate: unparsed line $line_number of the dump: $line"
    }
  }
  puts $flat $line
}
if {$ticks_per_ns eq "" || !$block_found} {
  error "power estimate: the dump has no time scale or no scope [join $block_scope .] before its values"
}
puts $flat $line
gets $dump first_time
set start_tick [expr {round($window_start * $ticks_per_ns)}]
set end_tick [expr {round($window_end * $ticks_per_ns)}]
if {$first_time ne "#$start_tick"} {
  error "power estimate: the dump starts at '$first_time', not at the window's start #$start_tick"
}
puts $flat $first_time
fcopy $dump $flat
close $dump
close $flat

# ACTIVITY FROM THE DUMP
# The dump ends with every value unknown at the window's end, which the last tick before it leaves out.
read_vcd -scope [join $block_scope /] -nets -begin_time $start_tick -end_time [expr {$end_tick - 1}] $flat_dump
file delete $flat_dump

# TIE CELLS
# The timer takes a tie cell's output for an input of the design, with the default activity of 0.1 a cycle.
set tie_count 0
foreach {cell value} {sg13g2_tiehi 1 sg13g2_tielo 0} {
  set cells [get_cells -quiet -filter "ref_name == $cell" *]
  foreach tie [get_pins -quiet -of_objects $cells -filter "direction == output"] {
    set_power_activity -pins $tie -density 0 -duty $value
    incr tie_count
  }
}

# CLOCK GATES
# The timer takes a gate for an AND of clock and enable, so each change of the enable would count as an edge
# of the gated clock, although the latch holds the enable while the clock is high. Each gate's output is
# given the clock's rate and duty times the share of cycles in which its enable was high instead, which also
# replaces the dump's own gated clock.
set gate_count 0
set largest_difference 0.0
set largest_gate ""
foreach gate [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] {
  set name [get_full_name $gate]
  set clock_pin [get_pins $name/CLK]
  set enable_pin [get_pins $name/GATE]
  set gated_pin [get_pins $name/GCLK]
  lassign [get_property $clock_pin activity] clock_density clock_duty clock_origin
  lassign [get_property $enable_pin activity] - enable_duty enable_origin
  if {$enable_origin ne "vcd"} {
    error "power estimate: the dump holds no enable of clock gate $name (activity $enable_origin)"
  }
  if {$clock_origin ne "clock"} {
    error "power estimate: clock gate $name takes no clock at its CLK pin (activity $clock_origin)"
  }
  lassign [get_property $gated_pin activity] dump_density - dump_origin
  set density [expr {$clock_density * $enable_duty}]
  set duty [expr {$clock_duty * $enable_duty}]
  set_power_activity -pins $gated_pin -density [expr {$density * 1e-9}] -duty $duty
  set density_set [lindex [get_property $gated_pin activity] 0]
  if {abs($density_set - $density) > 1e-3 * $density + 1.0} {
    error "power estimate: clock gate $name reads back $density_set transitions/s, not $density"
  }
  if {$dump_origin eq "vcd" && $density > 0.0} {
    set difference [expr {abs($dump_density - $density) / $density}]
    if {$difference >= $largest_difference} {
      set largest_difference $difference
      set largest_gate $name
    }
  }
  incr gate_count
}
if {$gate_count == 0} {
  error "power estimate: no clock gate sg13g2_slgcp_1 in [file tail $::env(FLOW_IN)]"
}

# ANNOTATION
set pin_count 0
set origins [dict create]
set register_outputs 0
set register_outputs_dumped 0
foreach pin [concat [get_pins -hierarchical *] [get_ports *]] {
  if {[get_property $pin direction] eq "internal" || ([get_property $pin is_port] == 0 && [$pin is_pwr_gnd])} {
    continue
  }
  incr pin_count
  set origin [lindex [get_property $pin activity] 2]
  dict incr origins $origin
}
foreach register [all_registers -cells] {
  foreach pin [get_pins -quiet -of_objects $register -filter "direction == output"] {
    incr register_outputs
    if {[lindex [get_property $pin activity] 2] eq "vcd"} {
      incr register_outputs_dumped
    }
  }
}
set dumped [expr {[dict exists $origins vcd] ? [dict get $origins vcd] : 0}]
if {$dumped == 0} {
  error "power estimate: no pin of [file tail $::env(FLOW_IN)] takes its activity from the dump"
}

# POWER
report_power > $out/power.txt
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table

set groups [sta::design_power [sta::cmd_scene]]
set milliwatts {}
foreach first {3 7 11 15 19 23} {
  lappend milliwatts [expr {1e3 * [lindex $groups $first]}]
}
lassign $milliwatts total registers other clock memories pads

puts [format "power estimate: %s at the typical corner, window %.1f to %.1f ns" \
  [file tail $::env(FLOW_IN)] $window_start $window_end]
puts [format "power estimate: total %8.3f mW" $total]
puts [format "power estimate: memories %8.3f mW" $memories]
puts [format "power estimate: registers %8.3f mW" $registers]
puts [format "power estimate: clock tree and gates %8.3f mW" $clock]
puts [format "power estimate: other cells %8.3f mW" [expr {$other + $pads}]]
puts [format "power estimate: pins from the dump %d of %d (%.1f%%), register outputs %d of %d (%.1f%%)" \
  $dumped $pin_count [expr {100.0 * $dumped / $pin_count}] $register_outputs_dumped $register_outputs \
  [expr {100.0 * $register_outputs_dumped / max($register_outputs, 1)}]]
puts [format "power estimate: %d clock gate outputs set from their enables, within %.2f%% of the dump's (%s)" \
  $gate_count [expr {100.0 * $largest_difference}] [string map {\\ {}} $largest_gate]]
puts "power estimate: $tie_count tie cell outputs held constant"
puts "power estimate: activity sources of the other pins: [lsort -stride 2 [dict remove $origins vcd]]"
