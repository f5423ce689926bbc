# MACRO PATH GUARD
# The macros have a typical view only, so a path into or out of one can lose delay that the timer does not
# see (design review, finding P5), and release 1.4 keeps each macro's paths at no less slack than release
# 1.3.1 had: setup at SS and hold at FF, into the macro and out of it. A repair stops at its margin, and a
# macro path above the margin is left as the placement and routes make it. While a guard is on, the timer
# sees each macro's paths with the aim taken off their slack, so the repair holds them at the aim:
# - paths into a macro, by an uncertainty on the macro's clock pin that adds the aim to the constraints' own;
# - paths out of it, by a derate on the macro that adds the aim to its clock-to-output (late, for setup) or
#   takes it off (early, for hold).
# A guard is put on for one repair and taken off before anything else reads slack. An aim of 0 puts no guard.
proc macro_guard_cells {} {
  set cells {}
  foreach name [dict keys $::macro_path_aims] {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} { error "macro guard: no macro $name in the design" }
    lappend cells $name $cell
  }
  return $cells
}

# check is setup or hold; margin is the slack that the repair keeps on top of what it sees.
proc guard_macro_paths {check margin} {
  foreach {name cell} [macro_guard_cells] {
    lassign [dict get $::macro_path_aims $name] setup_from setup_to hold_from hold_to
    if {$check eq "setup"} {
      lassign [list $setup_from $setup_to $::macro_setup_uncertainty $::macro_late_derate -late 1] \
        from to uncertainty derate side sign
    } else {
      lassign [list $hold_from $hold_to $::macro_hold_uncertainty $::macro_early_derate -early -1] \
        from to uncertainty derate side sign
    }
    if {$to > 0} {
      set guard [expr {max(0.0, $to - $margin + [dict get $::macro_guard_cushion $check])}]
      set_clock_uncertainty -$check [expr {$uncertainty + $guard}] [get_pins $name/clk]
    }
    if {$from > 0} {
      set guard [expr {max(0.0, $from - $margin + [dict get $::macro_guard_cushion $check])}]
      set_timing_derate $side -cell_delay [expr {$derate + $sign * $guard / $::macro_clock_to_output}] $cell
    }
  }
  puts "Macro guard on for $check in [dict size $::macro_path_aims] macros"
}

proc unguard_macro_paths {check} {
  foreach {name cell} [macro_guard_cells] {
    unset_clock_uncertainty -$check [get_pins $name/clk]
    if {$check eq "setup"} {
      set_timing_derate -late -cell_delay $::macro_late_derate $cell
    } else {
      set_timing_derate -early -cell_delay $::macro_early_derate $cell
    }
  }
  puts "Macro guard off for $check"
}
