source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
source flow/reroute.tcl
source flow/vt_recovery.tcl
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
read_db $out_dir/clock_trim.odb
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
# The routed repair aims at the floor with its margin for sign-off, so that Vt recovery below has slack to use
# and no path at SS ends under the floor.
repair_routes $recovery_floor
global_connect

# VT RECOVERY ON THE ROUTES
# Only same-footprint swaps are made here, so no wire moves, and hold is repaired after them.
recover_vt $recovery_floor $out_dir/eco_vt.rpt

# SLEW ON THE SCAN NETS
# Functional mode holds the scan inputs, scan_en and test_mode constant by case analysis, and shift mode
# holds the last two, so their nets carry no slew in either session and the repairs pass over them, while
# sign-off reads their slew in both modes. At commit 3838f7a an inverter pair on a scan input read 417 ps at
# SS against the 320 ps limit, and at commit 2e4e879 a branch of the scan_en tree read 328 ps at 68 scan
# enables. The case analysis is lifted here and the design rules repaired; each net of a new, resized or
# moved cell is routed again.
unset_case_analysis [get_ports {scan_in* scan_en test_mode}]
set before [cell_states]
remove_fillers
global_route -start_incremental
repair_design
detailed_placement
puts "Scan net slew: [route_changes $before $out_dir/eco_route_drc.rpt] nets routed again"

# CHECKPOINT
write_db $out_dir/eco.odb
write_def $out_dir/eco.def
