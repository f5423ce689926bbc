source flow/settings.tcl
set_thread_count $thread_count
set out_dir $::env(STAGE_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)

# DESIGN AT ONE CORNER
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [dict get $corner_libs $corner] $macro_libs] { read_liberty $lib }
read_db $out_dir/final.odb
source $platform/setRC.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# HOLD CELLS
# Repair names the buffers it inserts holdN, and the delay cells serve hold alone. Port buffers that repair
# has swapped to delay cells are counted as well, although the cell mix check counts by name only.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
set hold_cells_found {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  set name [$inst getName]
  if {[regexp {^hold[0-9]+$} $name] || $master_name in $hold_cells} {
    lappend hold_cells_found [list $name $master_name $area]
  }
}

proc name_or_dash {object} {
  if {$object eq "NULL" || $object eq ""} { return - }
  return [get_name $object]
}

# A pin that is no port belongs to a register, a macro or a clock gate, named by its library cell.
proc pin_owner {pin} {
  if {[get_property $pin is_port]} { return [list port -] }
  set cell [get_cells -of_objects $pin]
  list [get_property $pin lib_pin_name] [get_name [get_lib_cells -of_objects $cell]]
}

# WORST PATH TO EACH ENDPOINT
# Every hold cell gets the worst minimum path to each endpoint that it feeds, so that the report can class it
# by the one with least slack. The hold cells on a path and the delay that they add are counted along it.
set figures [open $::env(HOLD_FIGURES) w]
puts $figures "mode $mode corner $corner"
puts $figures "database [file normalize $out_dir/final.odb] parasitics [file normalize $::env(SPEF)]"
puts $figures [format "standard_cells %d area %.4f" $cell_count $cell_area]

# Shift mode clocks every register by scan_clk, so the report takes the functional tree of a register, clock
# gate or macro from the functional session.
foreach cell [get_cells *] {
  foreach pin [get_pins -of_objects $cell -filter "is_clock == 1 && direction == input"] {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    puts $figures "clocked [get_full_name $cell] [expr {[llength $clocks] ? [join $clocks ,] : "-"}]"
  }
}

set hold_names [dict create]
foreach entry $hold_cells_found { dict set hold_names [lindex $entry 0] 1 }
set path_count 0
foreach entry $hold_cells_found {
  lassign $entry name master_name area
  puts $figures [format "cell %s %s %.4f" $name $master_name $area]
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set paths [find_timing_paths -through $output -path_delay min -group_path_count 100 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
  foreach path $paths {
    set chain 0
    set added 0.0
    set input_arrival ""
    foreach point [$path points] {
      set pin [$point pin]
      if {[get_property $pin is_port]} continue
      set owner [get_name [get_cells -of_objects $pin]]
      if {![dict exists $hold_names $owner]} continue
      if {[get_property $pin direction] eq "input"} {
        set input_arrival [sta::time_sta_ui [$point arrival]]
      } elseif {$input_arrival ne ""} {
        incr chain
        set added [expr {$added + [sta::time_sta_ui [$point arrival]] - $input_arrival}]
        set input_arrival ""
      }
    }
    set start [$path startpoint]
    set end [$path endpoint]
    puts $figures [format "path %s slack %.2f chain %d added %.2f start %s %s %s %s end %s %s %s %s" \
      $name [sta::time_sta_ui [$path slack]] $chain $added \
      [get_full_name $start] {*}[pin_owner $start] [name_or_dash [$path startpoint_clock]] \
      [get_full_name $end] {*}[pin_owner $end] [name_or_dash [$path endpoint_clock]]]
    incr path_count
  }
}
puts $figures "end [llength $hold_cells_found] cells $path_count paths"
close $figures
puts [format "Hold report: %d hold cells, %d paths in mode %s at the %s corner" \
  [llength $hold_cells_found] $path_count $mode $corner]
