source flow/settings.tcl
set_thread_count $thread_count
set out_dir $::env(STAGE_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [dict get $corner_libs slow] $macro_libs] { read_liberty $lib }
read_db $out_dir/power_grid.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -skip_io

# CHECKS
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/place_global_drv.rpt
check_setup -verbose > $out_dir/place_global_check_setup.rpt

# CHECKPOINT
write_db $out_dir/place_global.odb
write_def $out_dir/place_global.def
