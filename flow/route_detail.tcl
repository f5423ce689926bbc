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
read_db $out_dir/route_global.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
detailed_route -output_drc [file normalize $out_dir/route_detail_drc.rpt] \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]

# ANTENNAS
# The PDK's technology LEF states no antenna rules, so this finds nothing today. It stays so that a LEF with
# rules is repaired and not passed over.
set antennas [check_antennas -report_file [file normalize $out_dir/route_detail_antenna.rpt]]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc [file normalize $out_dir/route_detail_drc.rpt]
  set antennas [check_antennas -report_file [file normalize $out_dir/route_detail_antenna.rpt]]
}
puts "Route: $antennas antenna violations"

# FILL
filler_placement $fill_cells
global_connect

# CHECKS
check_placement -verbose
drt::check_drc -output_file [file normalize $out_dir/route_detail_drc.rpt]
set drc_report [open $out_dir/route_detail_drc.rpt]
puts "Route: [regexp -all {violation type} [read $drc_report]] router violations"
close $drc_report
puts "Route: [wiring_faults] wiring faults"

# CHECKPOINT
write_db $out_dir/route_detail.odb
write_def $out_dir/route_detail.def
