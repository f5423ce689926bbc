source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $thread_count
set out_dir $::env(STAGE_DIR)

# DESIGN AND CORNERS
# Shift mode times the scan chains on scan_clk through all three trees, so its hold is repaired in a session
# of its own once the trees stand.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach lib [concat [dict get $corner_libs $corner] $macro_libs] { read_liberty -corner $corner $lib }
}
read_db $out_dir/cts.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# SCAN CLOCK LEGS
# scan_clk reaches the three clock muxes from one port on the west edge, over wires of very different length,
# so in shift mode the trees would start up to 60 ps apart. Each mux gets a buffer of the tree's type beside it,
# and the leg that arrives first gets one more buffer at a time while that narrows the spread of the mux
# outputs at the slow corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_net [[$block findBTerm scan_clk] getNet]
set legs [dict create]
foreach iterm [$scan_net getITerms] { dict lappend legs [[$iterm getInst] getName] $iterm }
dict for {mux pins} $legs {
  lassign [[$block findInst $mux] getLocation] x y
  insert_buffer -buffer_cell $clock_buffer -load_pins [lmap iterm $pins { get_pins [$iterm getName] }] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name scan_clk_leg -net_name scan_clk_leg_net
}

proc mux_arrivals {muxes} {
  estimate_parasitics -placement
  set arrivals {}
  foreach mux $muxes {
    set output [get_pins -of_objects [get_cells $mux] -filter "direction == output"]
    lappend arrivals [get_property $output arrival_max_rise]
  }
  return $arrivals
}

set muxes [dict keys $legs]
for {set added 0} {$added < 20} {incr added} {
  set arrivals [mux_arrivals $muxes]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [lsearch -exact -real $arrivals [tcl::mathfunc::min {*}$arrivals]]
  set mux [$block findInst [lindex $muxes $earliest]]
  foreach iterm [$mux getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match scan_clk_leg* [$net getName]]} { set leg $net }
  }
  lassign [$mux getLocation] x y
  trial_begin
  insert_buffer -buffer_cell $clock_buffer -net [$leg getName] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name scan_clk_leg -net_name scan_clk_leg_net
  set next [mux_arrivals $muxes]
  if {[tcl::mathfunc::max {*}$next] - [tcl::mathfunc::min {*}$next] >= $latest - [tcl::mathfunc::min {*}$arrivals]} {
    trial_end 0
    break
  }
  trial_end 1
}
puts "Scan clock: mux outputs at [lmap arrival [mux_arrivals $muxes] { format %.1f $arrival }] ps, $added leg buffers added"
detailed_placement

# HOLD REPAIR
estimate_parasitics -placement
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}[hold_options]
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
write_db $out_dir/cts_shift.odb
write_def $out_dir/cts_shift.def
