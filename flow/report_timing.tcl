source flow/settings.tcl
set_thread_count $thread_count
set out_dir $::env(STAGE_DIR)
set mode $::env(MODE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners {*}[dict keys $corner_libs]
dict for {corner files} $corner_libs {
  foreach lib [concat $files $macro_libs] { read_liberty -corner $corner $lib }
}
read_db $out_dir/$::env(TIMING_STAGE).odb
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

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

set report [open $out_dir/timing_$mode.rpt w]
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
    -fields {slew cap fanout} -digits 1 > $out_dir/paths_${mode}_$clock.rpt
}
