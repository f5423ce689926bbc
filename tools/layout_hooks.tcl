# CLOCK TREES
# -max_sink_slew bounds the slew at the register clock pins of every leaf, -max_skew the tree's own skew,
# and -no_inverters keeps the trees to the one buffer type named in the settings.
proc tree_options {} {
  return [list -no_inverters -max_skew $::tree_skew_limit -max_sink_slew $::leaf_slew_aim]
}

# TRIALS
# A change is tried, judged and then kept, or taken back with its wires.
proc trial_begin {} {
  begin_trial
}

proc trial_end {keep} {
  end_trial [expr {$keep ? "-keep" : "-undo"}]
}

# REPAIR ON THE ROUTES
# Each round repairs on extracted wires, routes the changed nets again and is kept only if it gains. In
# shift mode only hold is repaired.
proc repair_routes {mode} {
  set margins [list -hold_margin $::routed_hold_margin]
  if {$mode eq "shift"} {
    lappend margins -skip_design
  } else {
    lappend margins -setup_margin $::setup_margin
  }
  repair_routed_timing {*}$margins -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
    -route_args [list -droute_time_limit 1200]
}

# WIRING
proc wiring_faults {} {
  return [check_wiring]
}
