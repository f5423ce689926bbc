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

# HOLD REPAIR
# Without -hold_missed_only the repair also pads every end that meets hold by less than its own allowance for
# coupling and variation, up to 0.6% of the area a call. Sign-off times no coupling, and the padding made
# 1,452 of the 1,453 cells of one routed repair in which no end missed.
proc hold_options {} {
  return [list -hold_missed_only]
}

# SETUP REPAIR ON THE ROUTES
# Each round repairs on extracted wires, routes the changed nets again and is kept only if it gains. Hold is
# left to the hold stages: this repair added 1,464 delay cells where 8 ends missed hold. The margin is the
# setup slack that the repair aims for.
proc repair_routes {{margin 0}} {
  repair_routed_timing -skip_hold -setup_margin $margin \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] -route_args [list -droute_time_limit 1200]
}

# WIRING
proc wiring_faults {} {
  return [check_wiring]
}

# ECO LAYERS
# The router keeps the given nets to the layer range as far as it can; wire that they already have elsewhere
# stays and is reported.
proc keep_to_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# GUARDED SETUP REPAIR
# The macro guard asks for slack far over the clock's target, which the repair judges not worth its area at
# its own price of 1.2% of area for 1% of period: it stopped 40 ps short of a histogram macro's aim with room
# in the core. While the guard is on, period is priced at 10%, the low end of what the router advises where
# the core has room, and the default holds again after it.
proc guarded_repair_price {on} {
  if {$on} {
    set_opt_config -area_per_period 10
  } else {
    reset_opt_config -area_per_period
  }
}
