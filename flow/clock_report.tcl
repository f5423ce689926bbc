source flow/settings.tcl
set_thread_count $thread_count
set out_dir $::env(STAGE_DIR)
set corner $::env(CORNER)

# DESIGN AT ONE CORNER
# Each corner is timed in a session of its own, so that no figure mixes corners.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [dict get $corner_libs $corner] $macro_libs] { read_liberty $lib }
read_db $out_dir/$::env(CLOCK_STAGE).odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# SINKS
# The latency of a register is the middle of its early and late arrival, so the derates cancel. Clock gates are
# not sinks, and macros are reported apart.
proc latency_of {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# Port registers are those on the paths of the timed interfaces.
set interface_ports {mon_* vec_* axi_* ahb_*}
set port_registers [dict create]
foreach pin [concat [get_fanout -from [get_ports -filter "direction == input" $interface_ports] -endpoints_only] \
    [get_fanin -to [get_ports -filter "direction == output" $interface_ports] -startpoints_only]] {
  if {[get_property $pin is_port]} continue
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}

set report [open $::env(CLOCK_FIGURES) w]
puts $report "corner $corner"
foreach clock $report_clocks {
  set flops {}
  set macros {}
  set ports {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_property $cell liberty_cell] name]
    if {[string match ICG* $master]} continue
    set latency [latency_of $pin]
    if {[string match fakeram* $master]} {
      lappend macros $latency
      continue
    }
    lappend flops $latency
    if {[dict exists $port_registers [get_full_name $cell]]} { lappend ports $latency }
  }
  if {[llength $flops] == 0} { error "no register is clocked by $clock" }
  set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  set low [tcl::mathfunc::min {*}$flops]
  set high [tcl::mathfunc::max {*}$flops]
  set port_spread [expr {[llength $ports] ? max([tcl::mathfunc::max {*}$ports] - $mean, $mean - [tcl::mathfunc::min {*}$ports]) : 0}]
  set macro_spread [expr {[llength $macros] ? max([tcl::mathfunc::max {*}$macros] - $mean, $mean - [tcl::mathfunc::min {*}$macros]) : 0}]
  puts $report [format "clock %s registers %d insertion %.1f earliest %.1f latest %.1f skew %.1f port_registers %d port_spread %.1f macros %d macro_spread %.1f" \
    $clock [llength $flops] $mean $low $high [expr {$high - $low}] [llength $ports] $port_spread [llength $macros] $macro_spread]
}
close $report
