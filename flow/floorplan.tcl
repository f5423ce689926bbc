source flow/settings.tcl
set_thread_count $thread_count
set out_dir $::env(STAGE_DIR)

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [dict get $corner_libs slow] $macro_libs] { read_liberty $lib }
read_verilog $::env(SYNTH_NETLIST)
link_design nowra_dss
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# Flops are counted at the size of their scan twins, which replace them after the floorplan. The growth
# factor covers taps, repair buffers, hold buffers and the clock trees, so that utilization reaches its
# target after routing.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $name -> flop vt] && [dict exists $scan_flop_map $flop]} {
    set master [$db findMaster [dict get $scan_flop_map $flop]_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * $cell_growth + $macro_area) / $target_utilization}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]

# DIE
# The die is twice as wide as it is tall. Its height is a whole number of row pairs plus the margins, and the
# margins sit on the row, site and M4 track grids.
set row_height 0.27
set margin $core_margin
set side_sum [expr {2 * $margin * ($aspect_ratio + 1)}]
set height [expr {($side_sum + sqrt($side_sum * $side_sum - 4 * $aspect_ratio * (4 * $margin * $margin - $core_area))) / (2 * $aspect_ratio)}]
set rows [expr {2 * int(ceil(($height - 2 * $margin) / $row_height / 2))}]
puts "Floorplan: $rows rows from the cell area, $core_rows held"
set rows $core_rows
set die_height [expr {$rows * $row_height + 2 * $margin}]
set die_width [expr {$aspect_ratio * $die_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width [expr {$core_top - $core_bottom}]]

# MACRO QUERIES
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return $found
}

proc macro_named {insts pattern} {
  set found [lmap inst $insts { expr {[regexp $pattern [$inst getName]] ? $inst : [continue]} }]
  if {[llength $found] != 1} { error "expected one macro matching $pattern, found [llength $found]" }
  return [lindex $found 0]
}

# Places a macro with its lower-left corner near x y, on the site and row grid, on the row nearest y where
# its M4 pins land on M4 tracks.
proc place_on_grid {inst x y orient} {
  global core_left core_bottom dbu block
  set site_width 0.054
  set row_height 0.27
  set column [expr {round(($x - $core_left) / $site_width)}]
  set x_dbu [expr {round(($core_left + $column * $site_width) * $dbu)}]
  $inst setOrient $orient
  set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$track_grid getGridPatternY 0] track_origin track_count track_step
  set probe [lindex [lmap iterm [$inst getITerms] {
    expr {[[$iterm getMTerm] getSigType] eq "SIGNAL" ? $iterm : [continue]}
  }] 0]
  set row [expr {round(($y - $core_bottom) / $row_height)}]
  foreach step {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8} {
    set y_dbu [expr {round(($core_bottom + ($row + $step) * $row_height) * $dbu)}]
    $inst setLocation $x_dbu $y_dbu
    set box [$probe getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set outline [$inst getBBox]
    set core [$block getCoreArea]
    set inside [expr {[$outline yMin] >= [$core yMin] && [$outline yMax] <= [$core yMax]}]
    if {$inside && ($pin_y - $track_origin) % $track_step == 0} {
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "no row near $y puts the pins of [$inst getName] on M4 tracks"
}

# MACRO PLACEMENT
# The pattern macros stand in a row against the north edge, lane 0 westmost, turned so that every macro has
# its read data pins at its north end and faces a channel that holds the logic of two lanes. The mainline has
# one macro per lane in two facing pairs: lanes 0 and 2 are turned R180 and lanes 1 and 3 flipped MX. The
# derivative has one macro per pair of lanes, u_pat0 turned R180 in the west half and u_pat1 flipped MX in the
# east half, each facing its own channel. From west to east the core holds the front end and the descriptor
# macro, lanes 0 and 1, the histogram banks with the sweep logger between them, lanes 2 and 3, and the traffic
# generator against the east edge.
set pattern_insts [macros_of $pattern_macro]
set table_insts [macros_of $table_macro]
set pattern_count [llength $pattern_insts]
set pattern_width [expr {[[[lindex $pattern_insts 0] getMaster] getWidth] / double($dbu)}]
set pattern_height [expr {[[[lindex $pattern_insts 0] getMaster] getHeight] / double($dbu)}]
set table_width [expr {[[[lindex $table_insts 0] getMaster] getWidth] / double($dbu)}]
set table_room [expr {$table_width + 2 * $macro_halo}]
set row_room [expr {$min_row_length + 2 * $macro_halo + 0.27}]

# The west part leaves a full row beside the descriptor macro, and the middle part the logger channel
# between the banks. The two lane channels and the east part share the rest. The extra 0.27 um covers the
# snapping of the macros to the site grid. Two 256x256 macros are as wide as four 256x128 within 0.4 um, so
# the derivative's channels are the mainline's, each facing one macro edge with as many pins as two.
set west_width [expr {$table_room + $row_room}]
set middle_width [expr {2 * $table_room + max($row_room, $logger_channel + 2 * $macro_halo)}]
set channel [expr {($core_width - $pattern_count * $pattern_width - $west_width - $middle_width) / 3.0}]
switch $pattern_count {
  4 {
    set gaps [list $channel $middle_width $channel]
    set orients {R180 MX R180 MX}
  }
  2 {
    set gaps [list [expr {2 * $channel + $middle_width}]]
    set orients {R180 MX}
  }
  default { error "expected 4 or 2 pattern macros, found $pattern_count" }
}
set x [expr {$core_left + $west_width}]
set pattern_left [list $x]
foreach gap $gaps {
  set x [expr {$x + $pattern_width + $gap}]
  lappend pattern_left $x
}
set pattern_top [expr {$core_top - $pattern_height - 0.27}]
for {set index 0} {$index < $pattern_count} {incr index} {
  place_on_grid [macro_named $pattern_insts "u_pat$index\\M"] [lindex $pattern_left $index] $pattern_top \
    [lindex $orients $index]
}

# The descriptor macro stands in the south-west corner under the monitor front end, its pins facing east to
# the burst scheduler.
place_on_grid [macro_named $table_insts {u_desc\M}] $core_left $core_bottom MY

# The histogram banks stand against the south edge in the middle part, each one halo pair from its edge,
# their pins facing each other across the sweep logger.
set first_right [expr {[lindex $pattern_left 0] + $pattern_width}]
set middle_left [expr {$pattern_count == 4 ? [lindex $pattern_left 1] + $pattern_width : $first_right + $channel}]
place_on_grid [macro_named $table_insts {u_hist_even\M}] [expr {$middle_left + 2 * $macro_halo}] $core_bottom MY
place_on_grid [macro_named $table_insts {u_hist_odd\M}] \
  [expr {$middle_left + $middle_width - 2 * $macro_halo - $table_width}] $core_bottom R0

# ROWS BESIDE MACROS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# A piece of row that ends at a macro halo and is shorter than the shortest row would get no tap. It is
# removed and its place blocked, so that no later step puts cells there.
set blocked 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set length [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
  if {$length < $min_row_length} {
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    odb::dbRow_destroy $row
    incr blocked
  }
}
puts "Floorplan: $blocked short rows beside macros blocked"

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# PINS
# Every pin stands where release 1.5 put it (flow/pin_positions.txt, written by scripts/pin_table.py from that
# release's floorplan), so that both levels keep the slot that the chip's floorplan holds. Release 1.5 placed
# them by interface, and the vector port's bits over their lanes (Nowra-DSS plan, section Pins per edge).
# Placed again by interface on the mainline with ECO 2 merged, 1,852 of the 1,893 pins moved.
# The shapes are made in the database, since a pin placed by its centre and size would round an odd height.
set tech [ord::get_db_tech]
set pin_file [open flow/pin_positions.txt]
foreach line [split [read $pin_file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line name layer x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "pin table names $name, which the design does not have" }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
  $pin setPlacementStatus FIRM
}
close $pin_file
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} { error "pin [$bterm getName] is not in the pin table" }
}

# CHECKPOINT
write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
