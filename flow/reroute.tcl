# CHANGED CELLS
# A repair on a routed database is put between these two: cell_states before it, and route_changes after its
# detailed placement. Every net of a new, resized or moved cell loses its wires and is routed again.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc route_changes {before drc_report} {
  set block [ord::get_db_block]
  set touched [dict create]
  dict for {name state} [cell_states] {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc [file normalize $drc_report] \
    -bottom_routing_layer [lindex [split $::signal_layers -] 0] -top_routing_layer [lindex [split $::signal_layers -] 1]
  filler_placement $::fill_cells
  global_connect
  return [dict size $touched]
}
