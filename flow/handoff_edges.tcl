# NETLIST AT THE SLOW CORNER
# No parasitics are read. The session tells only which clock edges reach the flops.
foreach lib $::env(LIBERTY) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(READING_SDC)
set figures [open $::env(READING_FIGURES) w]
puts $figures "session edges [file rootname [file tail $::env(READING_SDC)]]"

# FLOP CLOCK EDGES
# A flop counts as rising when a rising scan_clk edge reaches it before the falling edge of the period.
set half_period [expr {[get_property [get_clocks scan_clk] period] / 2.0}]
proc rising {pin} {
  set arrival [get_property $pin arrival_max_rise]
  expr {$arrival ne "-INF" && $arrival < $::half_period}
}

set counts [dict create rising 0 falling 0 none 0]
set example ""
foreach pin [all_registers -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[rising $pin]} {
    dict incr counts rising
  } elseif {[get_property $pin arrival_max_fall] ne "-INF"} {
    dict incr counts falling
    if {$example eq ""} { set example $pin }
  } else {
    dict incr counts none
  }
}
puts $figures "flops [dict get $counts rising] rising [dict get $counts falling] falling [dict get $counts none] none"
if {$example ne ""} {
  puts $figures [format "example %s fall %.2f:%.2f" [get_full_name $example] \
    [get_property $example arrival_min_fall] [get_property $example arrival_max_fall]]
}

# CHAIN HEADS
foreach port [lsort -dictionary [lmap port [get_ports scan_in*] { get_full_name $port }]] {
  foreach pin [get_fanout -from [get_ports $port] -endpoints_only] {
    if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "SI"} continue
    set clock_pin [get_pins [get_full_name [get_cells -of_objects $pin]]/CLK]
    puts $figures "head $port [get_full_name [get_cells -of_objects $pin]] [expr {[rising $clock_pin] ? "rising" : "falling"}]"
  }
}
close $figures
