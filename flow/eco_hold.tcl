source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
source flow/reroute.tcl
source flow/macro_guard.tcl
set_thread_count $thread_count
set out_dir $::env(STAGE_DIR)
set mode $::env(ECO_MODE)
set result $::env(ECO_TO)

# DESIGN, ONE MODE
# In shift, setup at SS is timed in the same session as hold at FF, so that no delay cell takes a path under
# the setup floor. With both corners loaded the router reads hold at FF within 0.6 ps of a session of the fast
# corner alone, and on the low side. The functional mode's stage times FF alone: its macro guards can't be set
# for one corner, and at SS the guard of the paths out of the macros padded 370 ends (runs/spares.rst).
set corners [expr {$mode eq "func" ? {fast} : $repair_corners}]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [dict get $corner_libs $corner] $macro_libs] { read_liberty -corner $corner $lib }
  }
} else {
  foreach lib [concat [dict get $corner_libs fast] $macro_libs] { read_liberty $lib }
}
read_db $out_dir/$::env(ECO_FROM).odb
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUDGETS ON THE ROUTES
# The constraints take as the reference of each port budget the register nearest the mean clock arrival that
# they see when read. They are read once the routed parasitics are in, as sign-off reads them: read earlier,
# they chose another register, and a scan input's hold read 2.4 ps where sign-off read -4.4 ps.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/${result}_routed.spef
read_spef $out_dir/${result}_routed.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# A delay cell that hold repair swaps in at FF can drive a long net that SS then reads over the Liberty slew
# limit: a scan input's port buffer, made an HB1xp67, read 340 ps at SS against 320. The repair here is held
# under that limit at SS.
set_max_transition [dict get $routed_hold_slew_limit [lindex $corners 0]] [current_design]

# HOLD REPAIR ON THE ROUTES
# Only the ends that miss the margin get delay cells or new sizes. Each net of a new, resized or moved cell
# loses its wires and is routed again from fresh guides.
# A round's new routes can leave an end under the margin again, so rounds go on until none is, three at most.
# In functional mode the paths into and out of the macros are held at their aims (flow/macro_guard.tcl), in
# two passes: with both guards on at once, a histogram macro's read-modify-write loop, which runs out of the
# macro and back in, would carry both aims.
set passes [expr {$mode eq "func" ? {into out} : {none}}]
set setup_guard [expr {[llength $corners] > 1 ? [list -setup_margin $setup_floor] : {}}]
foreach pass $passes {
  if {$pass ne "none"} { guard_macro_paths hold $routed_hold_margin $pass }
  for {set round 1} {$round <= 3} {incr round} {
    set worst [worst_slack -min]
    puts [format "Hold %s: round %d starts at %.2f ps" $mode $round $worst]
    if {$worst >= $routed_hold_margin} break

    remove_fillers
    set before [cell_states]
    global_route -start_incremental
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $routed_hold_margin {*}$setup_guard {*}[hold_options]
    set_dont_use $hold_cells
    detailed_placement

    set routed [route_changes $before $out_dir/${result}_route_drc.rpt]
    puts "Hold $mode: $routed nets routed again"

    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out_dir/${result}_routed.spef
    read_spef $out_dir/${result}_routed.spef
  }

  if {$pass ne "none"} { unguard_macro_paths hold }
}

# SLEW AT SS
# On the mainline's fifth layout sign-off read 328 and 325 ps of slew at SS on two scan inputs behind long nets,
# and over 320 ps on a third, against the Liberty's 320 ps, where this stage's extraction read 300 to 310 ps.
# The shift stage, the last, has SS loaded, so it mends every pin over 280 ps there, 12% under the limit, and
# routes the changed nets again.
if {$mode eq "shift"} {
  set_max_transition 280 [current_design]
  remove_fillers
  set before [cell_states]
  global_route -start_incremental
  repair_design
  detailed_placement
  set routed [route_changes $before $out_dir/${result}_route_drc.rpt]
  puts "Hold $mode: slew at SS mended, $routed nets routed again"
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/${result}_routed.spef
  read_spef $out_dir/${result}_routed.spef
  puts [format "Hold %s: after the slew repair hold reads %.2f ps" $mode [worst_slack -min]]
}

# CHECKS
check_placement -verbose
set antennas [check_antennas -report_file [file normalize $out_dir/${result}_antenna.rpt]]
puts "Hold $mode: $antennas antenna violations"
drt::check_drc -output_file [file normalize $out_dir/${result}_drc.rpt]
set drc_report [open $out_dir/${result}_drc.rpt]
set violations [regexp -all {violation type} [read $drc_report]]
close $drc_report
set faults [wiring_faults]
puts "Hold $mode: $violations router violations, $faults wiring faults"
if {$antennas + $violations + $faults > 0} { error "the routes after hold repair are not clean" }

# CHECKPOINT
# The database and DEF are written before the last extraction, which would drop the router's patches. The
# timer takes the extracted parasitics only from the SPEF.
write_db $out_dir/$result.odb
write_def $out_dir/$result.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$result.spef
read_spef $out_dir/$result.spef
report_worst_slack -max
report_worst_slack -min
