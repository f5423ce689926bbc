source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $thread_count
set out_dir $::env(STAGE_DIR)

# HELD LAYOUT
# Every net but the changed ones comes in with FIXED wiring, and so does the wiring of a changed net on M6 and
# above.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(ECO_HELD)
set_routing_layers -signal $signal_layers -clock $clock_layers

set changed {}
set changed_file [open $::env(ECO_CHANGED)]
foreach line [split [string trim [read $changed_file]] \n] {
  set name [lindex [split $line " "] 0]
  set found [get_nets -quiet $name]
  if {[llength $found] != 1 || [string map {\\ {}} [get_full_name $found]] ne [string map {\\ {}} $name]} {
    error "no changed net $name in the held layout"
  }
  lappend changed $found
}
close $changed_file
puts "ECO2: [llength $changed] changed nets to route"

# ROUTE
# New wire goes on M2 to M5, since M6, M7 and the vias above M5 are reused. The top routing layer stays at M7
# because with M5 as the top the router routes every net with wire above it anew, and their M6 and M7 are lost.
# Asked for M2 to M5 alone, the router still tapped held M6 wires with new vias and ran one new branch on M6, so
# the layers from V5 up are blocked over the die for this session.
set eco_layers M2-M5
keep_to_layers $changed $eco_layers
set block [ord::get_db_block]
set die [$block getDieArea]
set blockages [lmap layer {V5 M6 V6 M7} {
  odb::dbObstruction_create $block [[$block getTech] findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}]
global_route
detailed_route -output_drc [file normalize $out_dir/eco2_route_drc.rpt] \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]

foreach blockage $blockages { odb::dbObstruction_destroy $blockage }

# CHECKS
drt::check_drc -output_file [file normalize $out_dir/eco2_route_drc.rpt]
set drc_report [open $out_dir/eco2_route_drc.rpt]
set violations [regexp -all {violation type} [read $drc_report]]
close $drc_report
set faults [wiring_faults]
puts "ECO2: $violations router violations, $faults wiring faults after the scratch route"
if {$violations + $faults > 0} { error "the scratch route is not clean" }

write_def $out_dir/eco2_routed.def
