source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
source flow/vt_recovery.tcl
set_thread_count $thread_count
set out_dir $::env(STAGE_DIR)

# DESIGN AND CORNERS
# The trees are measured at the typical corner, setup is repaired at the slow one and hold at all three.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners slow typical fast
foreach corner {slow typical fast} {
  foreach lib [concat [dict get $corner_libs $corner] $macro_libs] { read_liberty -corner $corner $lib }
}
read_db $out_dir/place_shift.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform prices clock wires at 51 ohm/um, while the trees are routed on M5 at 19.
set_wire_rc -clock -layer $clock_wire_layer

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well before the registers around them and
# costs hold buffers at every address and write-data pin. Their clock pins are taken off before the tree is built
# and hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  lappend macro_clocks $clock_pin [$clock_pin getNet]
  $clock_pin disconnect
}

# TREES
# One buffer type and Vt everywhere, so that the trees of clk_core and clk_mem track each other over corners.
# Synthesis built each clock mux with the clock on two pins, and a tree ahead of the mux would split the clock
# there and lose the common path. The nets from each clock port through its port buffer to the mux are left
# out, so every tree starts at its mux.
proc mux_inputs {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set nets [list $net]
  while {[llength [$net getITerms]] == 1 && [regexp {^BUF} [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} {
    set net [[[[lindex [$net getITerms] 0] getInst] findITerm Y] getNet]
    lappend nets $net
  }
  return $nets
}

set_cts_config -skip_nets [lmap net [concat {*}[lmap port {clk_core clk_mem hclk scan_clk} { mux_inputs $port }]] { $net getName }]
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_buffer $clock_buffer \
  {*}[tree_options]
set tree_buffers [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $clock_buffer ? $inst : [continue]}
}]
puts "Clock tree: [llength $tree_buffers] buffers"

# Each macro gets a leaf buffer of its own beside its clock pin, driven from a net of the tree above the nearest
# leaf that drives registers straight from the macro's own root, not from behind a clock gate. A macro clock pin
# hung on a register leaf loads it with the pin and up to 20 um of wire, and took the clock-pin slew of that
# leaf's registers from 25 ps to 63 ps at TT. Taken from macro_clock_levels above that leaf, the macro is clocked
# earlier than the registers that drive its pins, whose 50 ps hold then needs fewer delay cells.
proc tree_root {inst} {
  global clock_buffer
  while {[[$inst getMaster] getName] eq $clock_buffer} {
    set net [[$inst findITerm A] getNet]
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {$driver eq ""} { return $net }
    set inst [$driver getInst]
  }
  return $net
}

proc drives_registers {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

set leaves [lmap inst $tree_buffers { expr {[drives_registers $inst] ? [list $inst [tree_root $inst]] : [continue]} }]
foreach {clock_pin root} $macro_clocks {
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  foreach entry $leaves {
    lassign $entry leaf leaf_root
    if {$leaf_root ne $root} continue
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no leaf of [$root getName] for [[$clock_pin getInst] getName]" }
  set macro [[$clock_pin getInst] getName]
  set source [[$best findITerm A] getNet]
  for {set level 0} {$level < $macro_clock_levels} {incr level} {
    set driver [lindex [lmap iterm [$source getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $clock_buffer} break
    set source [[[$driver getInst] findITerm A] getNet]
  }
  $clock_pin connect $source
  insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $macro/clk] \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name ${macro}_clock_leaf -net_name ${macro}_clock
  puts [format "Clock tree: %s has its own leaf on %s, %d levels above %s, %.1f um away" $macro [$source getName] \
    $level [$best getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# SCAN ORDER BY CLOCK LEAF
# Neighbours on a chain that hang on different branches of a tree see the full derate on both branches, and
# their scan inputs then need hold cells. Inside each chain the flops are grouped by the cell that drives their
# clock pin, the groups kept in the order in which the chain first meets them. Inside a group the flops go
# from the latest clock arrival to the earliest, so that no link captures later than it launches. The first and
# last flop stay, so that the ports, the chain lengths and the end away from any synchronizer are as stitched.
proc clock_driver {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  return ""
}

# Removes a net that nothing reads any more, with the buffers that only drove it.
proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} continue
    set inputs [lmap iterm [$driver getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    odb::dbInst_destroy $driver
    foreach input $inputs { remove_unread $input }
  }
}

set chains [dict create]
set order_file [open $out_dir/scan_order.txt]
foreach line [split [string trim [read $order_file]] \n] {
  dict lappend chains [lindex $line 0] [$block findInst [lindex $line 1]]
}
close $order_file

set order_file [open $out_dir/scan_order_cts.txt w]
set moved 0
estimate_parasitics -placement
dict for {index members} $chains {
  set groups [dict create]
  foreach inst [lrange $members 1 end-1] { dict lappend groups [clock_driver $inst] $inst }
  set ordered [list [lindex $members 0]]
  foreach group [dict values $groups] {
    set timed [lmap inst $group { list [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise] $inst }]
    foreach entry [lsort -real -decreasing -index 0 $timed] { lappend ordered [lindex $entry 1] }
  }
  lappend ordered [lindex $members end]
  for {set position 1} {$position < [llength $ordered]} {incr position} {
    set inst [lindex $ordered $position]
    set previous [[[lindex $ordered [expr {$position - 1}]] findITerm QN] getNet]
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    if {$old eq $previous} continue
    $scan_input disconnect
    $scan_input connect $previous
    remove_unread $old
    incr moved
  }
  foreach inst $ordered { puts $order_file "$index [$inst getName]" }
}
close $order_file
puts "Scan: $moved scan inputs reconnected to follow the clock leaves"

# INSERTION DELAY
# Buffers of the tree's own type are added at the root of each tree, after the clock mux, one at a time while the
# mean arrival stays under the target. hclk has no insertion target of its own, but scan_clk drives all three
# trees in shift mode, and a short hclk tree left the paths between it and the others with hold misses of up
# to 290 ps at the slow corner.
set ::clock_tree_built 1
proc root_net {clock} {
  set mux [[lindex [[lindex [mux_inputs $clock] end] getITerms] 0] getInst]
  foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  error "no clock mux behind $clock"
}

# Inserts a buffer at the root of a tree and returns the new mean arrival, inside a trial.
proc try_root_buffer {clock cell} {
  global dbu
  set root [root_net $clock]
  lassign [[[lindex [$root getITerms] 0] getInst] getLocation] x y
  trial_begin
  insert_buffer -buffer_cell $cell -net [$root getName] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${clock}_insertion -net_name ${clock}_root
  estimate_parasitics -placement
  return [mean_clock_arrival $clock typical]
}

estimate_parasitics -placement
set aim $insertion_target
foreach clock $report_clocks {
  set arrival [mean_clock_arrival $clock typical]
  set added 0
  while {$added < 30} {
    set next [try_root_buffer $clock $clock_buffer]
    if {$next > $aim} {
      trial_end 0
      break
    }
    trial_end 1
    set arrival $next
    incr added
  }

  # A step of the tree's buffer moves the mean by about 20 ps. The last step, from just under the aim, is
  # the one of the tree's buffer or of a smaller buffer of the same Vt that lands nearest. clk_core aims at the
  # target, and the other trees at the arrival that clk_core reached, so that the match does not take the
  # remainder of two separate steps.
  set last ""
  foreach cell [concat $insertion_trim_buffers $clock_buffer] {
    set next [try_root_buffer $clock $cell]
    trial_end 0
    puts [format "Clock tree: %s with %s at the root would reach %.1f ps" $clock $cell $next]
    if {abs($next - $aim) < abs($arrival - $aim)} {
      set last $cell
      set arrival $next
    }
  }
  if {$last ne ""} {
    set arrival [try_root_buffer $clock $last]
    trial_end 1
    incr added
  }
  puts [format "Clock tree: %s mean arrival %.1f ps at the typical corner, %d root buffers added, the last %s" \
    $clock $arrival $added [expr {$last eq "" ? "none" : $last}]]
  if {$clock eq "clk_core"} { set aim $arrival }
}
detailed_placement

# PORT BUDGETS FROM THE TREE
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_clock_skew -scenes typical -digits 1

# REPAIR
# The delay cells are barred from every other repair and taken for hold alone. For its area the RVT HB4xp67
# gives about 1.9 times the delay of the LVT BUFx2 at the fast corner.
repair_timing -setup -setup_margin $setup_margin
recover_vt $recovery_floor $out_dir/cts_vt.rpt
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_floor {*}[hold_options]
set_dont_use $hold_cells
detailed_placement
global_connect

# CHECKS
check_placement -verbose
report_design_area
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# CHECKPOINT
write_db $out_dir/cts.odb
write_def $out_dir/cts.def
