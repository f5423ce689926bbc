# MACRO PATH GUARD
# The macros have a typical view only (design review, finding P5), and their paths are held at release 1.3.1's
# slack. A repair stops at its margin, so while a guard is on the timer sees each macro path with its aim
# taken off: by an uncertainty on the macro's clock pin for paths into it, and by a derate of its
# clock-to-output for paths out of it (late for setup, early for hold). An aim of 0 sets no guard.
proc macro_guard_cells {} {
  set cells {}
  foreach name [dict keys $::macro_path_aims] {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} { error "macro guard: no macro $name in the design" }
    lappend cells $name $cell
  }
  return $cells
}

proc guard_macro_paths {check margin {sides {into out}}} {
  foreach {name cell} [macro_guard_cells] {
    lassign [dict get $::macro_path_aims $name] setup_from setup_to hold_from hold_to
    if {$check eq "setup"} {
      lassign [list $setup_from $setup_to $::macro_setup_uncertainty $::macro_late_derate -late 1] \
        from to uncertainty derate side sign
    } else {
      lassign [list $hold_from $hold_to $::macro_hold_uncertainty $::macro_early_derate -early -1] \
        from to uncertainty derate side sign
    }
    if {$to > 0 && "into" in $sides} {
      set guard [expr {max(0.0, $to - $margin + [dict get $::macro_guard_cushion $check])}]
      set_clock_uncertainty -$check [expr {$uncertainty + $guard}] [get_pins $name/clk]
    }
    if {$from > 0 && "out" in $sides} {
      set guard [expr {max(0.0, $from - $margin + [dict get $::macro_guard_cushion $check])}]
      set_timing_derate $side -cell_delay [expr {$derate + $sign * $guard / $::macro_clock_to_output}] $cell
    }
  }
  puts "Macro guard on for $check, paths [join $sides { and }] the [dict size $::macro_path_aims] macros"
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
