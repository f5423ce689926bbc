source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $thread_count
set out_dir $::env(STAGE_DIR)

# DESIGN AND CORNERS
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach lib [concat [dict get $corner_libs $corner] $macro_libs] { read_liberty -corner $corner $lib }
}
read_db $out_dir/route_detail.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# EXTRACTED TIMING
set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
report_worst_slack -max
report_worst_slack -min

# REPAIR ON THE ROUTES
unset_dont_use $hold_cells
repair_routes func

# Shift mode follows in the same session. Its constraints replace the functional ones, and only hold is
# repaired there, on the scan ports and on the paths between trees that only shift mode times.
read_sdc -mode shift constraints/shift.sdc
repair_routes shift
set_dont_use $hold_cells
global_connect

# CHECKS
check_placement -verbose
set antennas [check_antennas -report_file [file normalize $out_dir/eco_antenna.rpt]]
puts "ECO: $antennas antenna violations"
drt::check_drc -output_file [file normalize $out_dir/eco_drc.rpt]
set drc_report [open $out_dir/eco_drc.rpt]
puts "ECO: [regexp -all {violation type} [read $drc_report]] router violations"
close $drc_report
puts "ECO: [wiring_faults] wiring faults"

# CHECKPOINT
# The database and DEF are written before the last extraction, which would drop the router's patches.
write_db $out_dir/final.odb
write_def $out_dir/final.def
extract_parasitics -ext_model_file $rules
write_spef $out_dir/final.spef
report_worst_slack -max
report_worst_slack -min
