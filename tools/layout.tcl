# OPTIONS OF LAYPNR
# The flow's scripts keep to OpenROAD's commands and take what laypnr adds from here.

# CLOCK TREE
# laypnr's builder spends skew on the data paths unless told not to, and bounds its skew and slew itself.
proc tree_bounds {skew slew} {
  list -max_skew $skew -useful_skew 0 -max_slew $slew -no_gate_clones
}

# The builder's and the repair's estimates follow the kit's extraction rules once these are read.
proc read_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# ROUTING
# Where the tracks cannot carry the wires, laypnr's global route otherwise lays the upper layers off them at the
# least pitch of their rules (GRT-9013).
set route_track_options {-keep_to_tracks}

proc route_time_options {seconds} {
  list -droute_time_limit $seconds
}

# EXTRACTION AND CONSTRAINTS
set extraction_timing_options {-for_timing}

proc write_mode_constraints {mode file} {
  write_sdc -mode $mode $file
}
