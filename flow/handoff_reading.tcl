source flow/settings.tcl
set_thread_count $thread_count
set corner $::env(CORNER)
set mode $::env(MODE)
set constraints $::env(READING_SDC)

# DESIGN AT ONE CORNER
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [dict get $corner_libs $corner] $macro_libs] { read_liberty $lib }
read_db $::env(STAGE_DIR)/final.odb
source $platform/setRC.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $constraints

# Without its port drivers a file stands for cluster ports with sharp edges, the clock ports included.
set sharp_edges [expr {[info exists ::env(SHARP_EDGES)] && $::env(SHARP_EDGES)}]
if {$sharp_edges} { set_input_transition 20 [all_inputs] }

set figures [open $::env(READING_FIGURES) w]
puts $figures "session [file rootname [file tail $constraints]] $corner $mode"

# WORST PATHS
proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} { return "none" }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  format "%.1f %s %s" [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]
}

# The arrival of a register is the middle of its early and late rising arrival, as in the clock report.
# Macros, clock gates and registers that no rising edge reaches are left out.
proc mean_arrival {pins} {
  set count 0
  set sum 0.0
  foreach pin $pins {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master] || [string match ICG* $master]} continue
    set late [get_property $pin arrival_max_rise]
    if {$late eq "-INF"} continue
    incr count
    set sum [expr {$sum + ($late + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  if {$count == 0} { return "0 -" }
  format "%d %.4f" $count [expr {$sum / $count}]
}

if {$mode eq "func"} {
  set clocks {clk_core clk_mem hclk}
} else {
  set clocks {scan_clk}
}

# WHOLE DESIGN
puts $figures "worst setup [worst -path_delay max]"
puts $figures "worst hold [worst -path_delay min]"
foreach clock $clocks {
  puts $figures "clock $clock setup [worst -from [get_clocks $clock] -to [get_clocks $clock] -path_delay max]"
}

# REGISTER PATHS
# The paths between registers of one clock, which set its minimum period in the views.
foreach clock $clocks {
  set paths [find_timing_paths -from [all_registers -clock $clock -clock_pins] -to [all_registers -clock $clock -data_pins] \
    -path_delay max -group_path_count 3 -endpoint_path_count 1]
  foreach path $paths {
    puts $figures [format "register %s %.1f %s %s" $clock [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# CLOCK ARRIVAL
foreach clock $clocks {
  puts $figures "arrival $clock [mean_arrival [all_registers -clock $clock -rise_clock $clock -clock_pins]]"
}

# REFERENCE PINS
# Each port delay of the hand-off constraints counts from the clock pin that it names.
set channel [open $constraints]
set text [read $channel]
close $channel
set references [dict create]
foreach {- clock pin} [regexp -all -inline \
    {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $clock $pin
}
dict for {clock pin} $references {
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  puts $figures [format "reference %s %s %.4f %.4f %s %s" $clock $pin \
    [get_property [get_pins $pin] arrival_min_rise] [get_property [get_pins $pin] arrival_max_rise] \
    [get_full_name [get_cells -of_objects $driver]] [get_property [get_cells -of_objects $driver] ref_name]]
}

# CROSSINGS
if {$mode eq "func"} {
  foreach {from to} {clk_core clk_mem clk_mem clk_core} {
    foreach {check delay} {setup max hold min} {
      puts $figures "crossing $from $to $check [worst -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay]"
    }
  }
}

# PORT PATHS
if {$mode eq "func" && [info exists ::env(READING_PATHS)]} {
  report_checks -path_delay max -from [get_ports {mon_code[*]}] -format full -fields {cap slew} > $::env(READING_PATHS)
  report_checks -path_delay max -from [get_ports vec_ready] -format full -fields {cap slew} >> $::env(READING_PATHS)
}

# SCAN INPUTS AND ENDPOINTS
if {$mode eq "shift"} {
  foreach port [lsort -dictionary [lmap port [get_ports scan_in*] { get_full_name $port }]] {
    puts $figures "scan_in hold [worst -from [get_ports $port] -path_delay min]"
  }
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set sum 0.0
    foreach path $paths { set sum [expr {$sum + [get_property $path slack]}] }
    puts $figures [format "endpoints %s %d %.3f" $delay [llength $paths] $sum]
  }
}

# CLOCK TO OUTPUT
# Timed last, since the derates are then removed to compare with the unscaled timing model of the views.
if {$mode eq "func" && $sharp_edges} {
  set port [get_ports vec_valid]
  foreach derates {derated plain} {
    if {$derates eq "plain"} { unset_timing_derate }
    puts $figures [format "vec_valid %s %.4f %.4f %.4f %.4f" $derates \
      [get_property $port arrival_max_rise] [get_property $port arrival_max_fall] \
      [get_property $port arrival_min_rise] [get_property $port arrival_min_fall]]
  }
}
close $figures
