source flow/settings.tcl
set_thread_count $thread_count
set out_dir $::env(STAGE_DIR)
set mode $::env(MODE)
set ::clock_tree_built [expr {$::env(TIMING_STAGE) ni {floorplan scan_swap power_grid place_global scan_stitch place_detail place_shift}}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach lib [concat [dict get $corner_libs $corner] $macro_libs] { read_liberty -corner $corner $lib }
}
read_db $out_dir/$::env(TIMING_STAGE).odb
set parasitics [expr {[info exists ::env(TIMING_PARASITICS)] ? $::env(TIMING_PARASITICS) : "placement"}]
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARASITICS
# Placed stages are estimated from the placement, routed ones from the global routes or from the SPEF that
# extraction wrote. The timer takes extracted parasitics only from a SPEF, so the detailed route's are
# written and read back.
switch $parasitics {
  placement {
    if {$::clock_tree_built} { set_wire_rc -clock -layer $clock_wire_layer }
    estimate_parasitics -placement
  }
  global_routing { estimate_parasitics -global_routing }
  extract {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out_dir/timing_$::env(TIMING_STAGE)_$mode.spef
    read_spef $out_dir/timing_$::env(TIMING_STAGE)_$mode.spef
  }
  default { read_spef $parasitics }
}

# SLACK PER CLOCK
# Setup is read at the slow corner and hold at the fast one, per capturing clock.
proc slack_figures {clock delay corner} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -to [get_clocks $clock] -corner $corner \
      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  list $worst $total $failing
}

set report [open $out_dir/timing_$::env(TIMING_STAGE)_$mode.rpt w]
puts $report [format "%-10s %-6s %-6s %10s %12s %8s" clock check corner "WNS (ps)" "TNS (ps)" failing]
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  foreach {delay check corner} {max setup slow min hold slow min hold fast} {
    lassign [slack_figures $clock $delay $corner] worst total failing
    puts $report [format "%-10s %-6s %-6s %10.1f %12.1f %8d" $clock $check $corner $worst $total $failing]
  }
}
close $report

# WORST PATHS
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  report_checks -path_delay max -to [get_clocks $clock] -corner slow -group_path_count 5 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out_dir/paths_$::env(TIMING_STAGE)_${mode}_$clock.rpt
}
