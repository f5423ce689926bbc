source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $thread_count
set out_dir $::env(STAGE_DIR)

# DESIGN AND CORNERS
# Setup is repaired at the slow corner and hold at both, so both corners are loaded.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach lib [concat [dict get $corner_libs $corner] $macro_libs] { read_liberty -corner $corner $lib }
}
read_db $out_dir/scan_stitch.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
# buffer_ports passes over the clock ports, which are clock nets, the scan outputs, which functional mode
# holds at 0, and the scan inputs, which are under case analysis. Each of these gets a buffer at its pin, the
# clocks one of the tree's type.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {clk_core clk_mem hclk}} {
    set cell $clock_buffer
  } elseif {[string match scan_out* $name] || [string match scan_in* $name]} {
    set cell $port_buffer
  } else {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $cell -net [[$bterm getNet] getName] -location [list $x $y] \
    -buffer_name port_buffer -net_name port_net
}

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# START OF REPAIR
# Setup as placement leaves it, with the design rules repaired and no cell yet sized for timing. The speed
# grade's plan aims for the worst end here within about 5% of the period.
report_worst_slack -max > $out_dir/place_detail_start.rpt
report_tns >> $out_dir/place_detail_start.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end >> $out_dir/place_detail_start.rpt

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[hold_options]
detailed_placement
optimize_mirroring
global_connect

# CHECKS
check_placement -verbose
report_design_area
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/place_detail_drv.rpt

# CHECKPOINT
write_db $out_dir/place_detail.odb
write_def $out_dir/place_detail.def
