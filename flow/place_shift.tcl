source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $thread_count
set out_dir $::env(STAGE_DIR)

# DESIGN AND CORNERS
# Shift mode times the resets and the scan ports as synchronous inputs on scan_clk, which the functional
# constraints leave without hold checks, so its hold is repaired in a session of its own.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach lib [concat [dict get $corner_libs $corner] $macro_libs] { read_liberty -corner $corner $lib }
}
read_db $out_dir/place_detail.odb
read_sdc constraints/shift.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# HOLD REPAIR
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin {*}[hold_options]
detailed_placement
global_connect

# CHECKS
check_placement -verbose
report_design_area
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# CHECKPOINT
write_db $out_dir/place_shift.odb
write_def $out_dir/place_shift.def
