source flow/settings.tcl
set_thread_count $thread_count
set out_dir $::env(STAGE_DIR)

# DESIGN AT THE TYPICAL CORNER
# The routed trees land a few ps off the match that the tree stage made on estimated wires (3.8 ps at TT in
# trial t15). Root buffers of the earlier tree go from SLVT to their LVT twins, one at a time while the match
# at TT shrinks. A twin has the same footprint, so no wire moves.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [dict get $corner_libs typical] $macro_libs] { read_liberty $lib }
read_db $out_dir/route_detail.odb
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/clock_trim.spef
read_spef $out_dir/clock_trim.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set db [ord::get_db]

# LEAF SWAPS
# The earliest register of a domain sets its skew. Its clock driver, a leaf buffer or a clock gate, goes to
# its LVT twin while the skew at TT shrinks, 20 drivers a domain at most, and the match is trimmed after.
proc sink_latencies {clock} {
  set latencies {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set master [get_property [get_property [get_cells -of_objects $pin] liberty_cell] name]
    if {[string match ICG* $master] || [string match fakeram* $master]} continue
    lappend latencies [list [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}] $pin]
  }
  return [lsort -real -index 0 $latencies]
}

proc clock_driver {pin} {
  set output [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $output] != 1} { return NULL }
  return [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $output]]]
}

foreach clock {clk_core clk_mem} {
  set latencies [sink_latencies $clock]
  set skew_before [expr {[lindex $latencies end 0] - [lindex $latencies 0 0]}]
  set skew $skew_before
  set swapped {}
  while {[llength $swapped] < 20} {
    set driver [clock_driver [lindex $latencies 0 1]]
    if {$driver eq "NULL" || ![regexp {^(.*)_SL$} [[$driver getMaster] getName] -> stem]} break
    set twin [$db findMaster ${stem}_L]
    if {$twin eq "NULL"} break
    set old [$driver getMaster]
    $driver swapMaster $twin
    set trial [sink_latencies $clock]
    set trial_skew [expr {[lindex $trial end 0] - [lindex $trial 0 0]}]
    if {$trial_skew >= $skew} {
      $driver swapMaster $old
      break
    }
    lappend swapped [$driver getName]
    set latencies $trial
    set skew $trial_skew
  }
  puts [format "Clock trim: %s skew %.1f ps at TT on the routes, %.1f ps after %d leaf drivers went to LVT%s" \
    $clock $skew_before $skew [llength $swapped] [expr {[llength $swapped] ? " ([join $swapped {, }])" : ""}]]
}

# ROOT BUFFER SWAPS
proc match {} { expr {[mean_clock_arrival clk_core] - [mean_clock_arrival clk_mem]} }

set before [match]
set earlier [expr {$before > 0 ? "clk_mem" : "clk_core"}]
set candidates {}
foreach inst [$block getInsts] {
  if {[string match ${earlier}_insertion* [$inst getName]] && [regexp {^(.*)_SL$} [[$inst getMaster] getName] -> stem]} {
    set twin [$db findMaster ${stem}_L]
    if {$twin ne "NULL"} { lappend candidates $inst $twin }
  }
}
if {[llength $candidates] == 0} { error "clock trim: no SLVT root buffer on $earlier" }

set swapped {}
set now $before
while 1 {
  set best ""
  foreach {inst twin} $candidates {
    if {[$inst getName] in $swapped} continue
    set old [$inst getMaster]
    $inst swapMaster $twin
    set trial [match]
    $inst swapMaster $old
    if {abs($trial) < abs($now) && ($best eq "" || abs($trial) < abs($best_match))} {
      set best $inst
      set best_twin $twin
      set best_match $trial
    }
  }
  if {$best eq ""} break
  $best swapMaster $best_twin
  lappend swapped [$best getName]
  set now $best_match
}
puts [format "Clock trim: clk_core to clk_mem %.1f ps at TT on the routes, %.1f ps after %d root buffers of %s went to LVT%s" \
  $before $now [llength $swapped] $earlier [expr {[llength $swapped] ? " ([join $swapped {, }])" : ""}]]

# CHECKPOINT
write_db $out_dir/clock_trim.odb
write_def $out_dir/clock_trim.def
