# CELLS ON MACRO PATHS
# The macros have a typical view only, so their slow-corner delay is an estimate. Recovery leaves every cell
# alone on a path that starts or ends at a macro pin: the registers that launch into a macro input, the
# logic between, and the registers that capture from a macro output.
proc is_sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDFH|DFF|ICG)} [$master getName]]}
}

proc macro_path_cells {} {
  set block [ord::get_db_block]
  set cells [dict create]
  set forward {}
  set backward {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] eq "clk"} continue
      if {[$iterm isOutputSignal]} { lappend forward $net } elseif {[$iterm isInputSignal]} { lappend backward $net }
    }
  }

  # Forward from the macro outputs to the capturing registers
  set seen [dict create]
  while {[llength $forward] > 0} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      dict set cells [$inst getName] $inst
      if {[is_sequential $inst]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend forward [$output getNet] }
      }
    }
  }

  # Backward from the macro inputs to the launching registers
  set seen [dict create]
  while {[llength $backward] > 0} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      dict set cells [$inst getName] $inst
      if {[is_sequential $inst]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
          lappend backward [$input getNet]
        }
      }
    }
  }
  return $cells
}

# SLVT TO LVT
# Every SLVT cell on a data path becomes its LVT twin, which has the same footprint and pins, while the worst
# setup path through it stays at the floor or above at the slow corner. Cells with the most slack go first.
# Every cell on a clock network keeps its Vt, since the trees' spread over corners rests on it.
proc clock_cells {} {
  set block [ord::get_db_block]
  set cells [dict create]
  set nets {}
  foreach port {clk_core clk_mem hclk scan_clk} { lappend nets [[$block findBTerm $port] getNet] }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDFH|DFF)} [$master getName]]} continue
      dict set cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $cells
}

proc worst_slack_through {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] ni {input output}} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc recover_vt {floor report_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set excluded [macro_path_cells]
  set clock [clock_cells]
  set candidates {}
  set kept_macro 0
  set kept_clock 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_SL$} $master -> stem] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
    if {[$db findMaster ${stem}_L] eq "NULL"} continue
    if {[dict exists $clock [$inst getName]]} { incr kept_clock; continue }
    if {[dict exists $excluded [$inst getName]]} { incr kept_macro; continue }
    lappend candidates [list $inst ${stem}_L [worst_slack_through $inst]]
  }

  set swapped 0
  set refused 0
  foreach entry [lsort -real -decreasing -index 2 $candidates] {
    lassign $entry inst lvt slack
    if {$slack < $floor} { incr refused; continue }
    set slvt [[$inst getMaster] getName]
    replace_cell [$inst getName] $lvt
    if {[worst_slack_through $inst] < $floor} {
      replace_cell [$inst getName] $slvt
      incr refused
    } else {
      incr swapped
    }
  }
  set report [open $report_file w]
  puts $report [format "SLVT to LVT at a floor of %.1f ps: %d swapped, %d kept for slack, %d clock cells and %d cells on macro paths kept" \
    $floor $swapped $refused $kept_clock $kept_macro]
  puts $report [format "worst setup slack after recovery %.1f ps" [worst_slack -max]]
  close $report
  puts "Vt recovery: $swapped swapped, $refused kept for slack, $kept_clock clock cells, $kept_macro on macro paths"
}

