source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $thread_count
set out_dir $::env(STAGE_DIR)

# DESIGN AT THE SLOW CORNER
# Setup and the electrical limits are repaired here with the slow corner alone, and hold in the stages after,
# each mode on its own with the fast corner. With both corners or both modes in one session the routed
# repair read hold misses of up to 7 ps that a session of one corner and one mode, like sign-off, timed at
# +2 to +10 ps, and it added about 1,400 delay cells, most of them at scan inputs.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [dict get $corner_libs slow] $macro_libs] { read_liberty $lib }
read_db $out_dir/route_detail.odb
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUDGETS ON THE ROUTES
# The constraints take as the reference of each port budget the register nearest the mean clock arrival that
# they see when read. They are read once the routed parasitics are in, as sign-off reads them: read earlier,
# they chose another register, and a scan input's hold read 2.4 ps where sign-off read -4.4 ps.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/eco_routed.spef
read_spef $out_dir/eco_routed.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# SETUP REPAIR ON THE ROUTES
repair_routes
global_connect

# CHECKPOINT
write_db $out_dir/eco.odb
write_def $out_dir/eco.def
