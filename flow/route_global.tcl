source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
source flow/vt_recovery.tcl
source flow/macro_guard.tcl
set_thread_count $thread_count
set out_dir $::env(STAGE_DIR)

# DESIGN AND CORNERS
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach lib [concat [dict get $corner_libs $corner] $macro_libs] { read_liberty -corner $corner $lib }
}
read_db $out_dir/cts_shift.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $out_dir/route_global_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR
global_route -start_incremental
repair_design
guard_macro_paths setup $setup_margin
guarded_repair_price 1
repair_timing -setup -setup_margin $setup_margin -few_cells
guarded_repair_price 0
unguard_macro_paths setup
recover_vt $recovery_floor $out_dir/route_global_vt.rpt
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_floor {*}[hold_options]
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/route_global_congestion.rpt
global_connect

# CHECKS
check_placement -verbose
report_design_area
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/route_global_drv.rpt

# The global router stops on real overflow by itself. Detailed routing is started only when timing on the global
# routes is within a small miss that the routed repair can close.
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
if {$setup_slack < -$route_gate || $hold_slack < -$route_gate} {
  error [format "setup %.1f ps and hold %.1f ps on the global routes: repair before detailed routing" $setup_slack $hold_slack]
}

# CHECKPOINT
write_db $out_dir/route_global.odb
write_def $out_dir/route_global.def
