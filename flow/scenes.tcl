# Slow and fast libraries, read before the database
proc load_corners {} {
  define_corners slow fast
  foreach lib $::slow_libs { read_liberty -corner slow $lib }
  foreach lib $::fast_libs { read_liberty -corner fast $lib }
}

# Every mode at both corners, each mode with the scan ports' constraints. The first mode named replaces
# the session's default mode and its constraints.
proc load_modes {} {
  foreach mode $::modes {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
    read_sdc -mode $mode constraints/$mode.sdc
    read_sdc -mode $mode constraints/scan.sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $::modes 0]
}

# Worst slack of one scene, setup (max) or hold (min); none where nothing is timed
proc scene_slack {scene side} {
  set worst [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0]
  if {$worst eq ""} { return none }
  return [sta::time_sta_ui [$worst slack]]
}

# Worst setup and hold slack, total negative slack and failing ends of each scene, one line each
proc report_scenes {stage} {
  foreach mode $::modes {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      foreach {side label} {max setup min hold} {
        set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 10000 \
          -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach path $paths { set tns [expr {$tns + [sta::time_sta_ui [$path slack]]}] }
        set worst [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0]
        set slack [expr {$worst eq "" ? "none" : [format %.3f [sta::time_sta_ui [$worst slack]]]}]
        set end [expr {$worst eq "" ? "" : [get_full_name [$worst endpoint]]}]
        puts [format "%s: %-11s %-5s worst %8s tns %9.3f failing %5d at %s" \
          $stage $scene $label $slack $tns [llength $paths] $end]
      }
    }
  }
}
