source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $thread_count
set out_dir $::env(STAGE_DIR)

# DESIGN AND CORNERS
# Setup is repaired at the slow corner and hold at both, so both corners are loaded.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach lib [concat [dict get $corner_libs $corner] $macro_libs] { read_liberty -corner $corner $lib }
}
read_db $out_dir/scan_stitch.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
# buffer_ports passes over the clock ports, which are clock nets, the scan outputs, which functional mode
# holds at 0, and the scan inputs, which are under case analysis. Each of these gets a buffer at its pin, the
# clocks one of the tree's type.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {clk_core clk_mem hclk}} {
    set cell $clock_buffer
  } elseif {[string match scan_out* $name] || [string match scan_in* $name]} {
    set cell $port_buffer
  } else {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $cell -net [[$bterm getNet] getName] -location [list $x $y] \
    -buffer_name port_buffer -net_name port_net
}

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# START OF REPAIR
# Setup as placement leaves it, with the design rules repaired and no cell yet sized for timing. The speed
# grade's plan aims for the worst end here within about 5% of the period.
report_worst_slack -max > $out_dir/place_detail_start.rpt
report_tns >> $out_dir/place_detail_start.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end >> $out_dir/place_detail_start.rpt

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[hold_options]
detailed_placement
optimize_mirroring
global_connect

# SPARES
# The spares are put in once the rest is legal, and legalized into free sites while every other cell is held,
# so that the trees and repairs that follow start from the placement that they would have without spares: put
# in before legalization, the spares moved the registers enough to change the trees by up to 38 um2 of cells.
# Spare gates and tie cells are dont_touch, so that no repair sizes, moves to another net or removes them. The
# flops are left to the tree builder, and with their clock, data, scan and enable pins tied low they are no
# clock sinks and lie on no chain.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
lassign $core_box core_x0 core_y0 core_x1 core_y1

set keep_out [list [list $core_x0 [expr {$core_y1 - $spare_north_room}] $core_x1 $core_y1]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu) - $macro_halo}]
  set y1 [expr {[$box yMax] / double($dbu) + $macro_halo}]
  # The macros' pins lie on the west edge of their view, so N and FS orientations face west.
  if {[$inst getOrient] in {R0 MX}} {
    lappend keep_out [list [expr {$x0 - $spare_pin_room}] $y0 [expr {$x1 + $macro_halo}] $y1]
  } else {
    lappend keep_out [list [expr {$x0 - $macro_halo}] $y0 [expr {$x1 + $spare_pin_room}] $y1]
  }
}

proc spare_room {x y} {
  global keep_out core_x0 core_y0 core_x1 core_y1
  if {$x < $core_x0 + 4 || $x > $core_x1 - 4 || $y < $core_y0 + 1 || $y > $core_y1 - 1} { return 0 }
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 3 && $x < $x1 + 3 && $y > $y0 - 1 && $y < $y1 + 1} { return 0 }
  }
  return 1
}

proc nearest_room {x y} {
  for {set radius 0} {$radius <= 40} {incr radius} {
    for {set dx -$radius} {$dx <= $radius} {incr dx} {
      set dy [expr {$radius - abs($dx)}]
      foreach y_try [lsort -unique [list [expr {$y + $dy}] [expr {$y - $dy}]]] {
        if {[spare_room [expr {$x + $dx}] $y_try]} { return [list [expr {$x + $dx}] $y_try] }
      }
    }
  }
  error "no room for a spare cluster near $x $y"
}

# CLUSTER SITES
# The clusters at the named registers come first, and sites of a grid fill in the rest.
set sites {}
foreach {region group} $spare_dense {
  lassign $group count pattern
  set places {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF|ICG)} [[$inst getMaster] getName]] || ![regexp $pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend places [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  if {[llength $places] < $count} { error "spare region $region has [llength $places] registers" }
  set places [lsort -real -index 0 $places]
  set slice [expr {[llength $places] / double($count)}]
  for {set k 0} {$k < $count} {incr k} {
    set part [lrange $places [expr {int($k * $slice)}] [expr {int(($k + 1) * $slice) - 1}]]
    set xs [lsort -real [lmap place $part { lindex $place 0 }]]
    set ys [lsort -real [lmap place $part { lindex $place 1 }]]
    set middle [expr {[llength $part] / 2}]
    lappend sites $region {*}[nearest_room [expr {round([lindex $xs $middle])}] [expr {round([lindex $ys $middle])}]]
  }
}

lassign $spare_grid columns rows
set grid_y1 [expr {$core_y1 - $spare_north_room}]
set candidates {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * ($core_x1 - $core_x0) / $columns}]
    set y [expr {$core_y0 + ($row + 0.5) * ($grid_y1 - $core_y0) / $rows}]
    lappend candidates [nearest_room [expr {round($x)}] [expr {round($y)}]]
  }
}

# The grid site farthest from every cluster so far goes in next, until the count is reached, so the count
# does not move with the placement of the named registers.
while {[llength $sites] / 3 < $spare_clusters} {
  set best -1
  set best_gap -1.0
  for {set index 0} {$index < [llength $candidates]} {incr index} {
    lassign [lindex $candidates $index] x y
    set gap 1e9
    foreach {region x_site y_site} $sites {
      set gap [expr {min($gap, hypot($x - $x_site, $y - $y_site))}]
    }
    if {$gap > $best_gap} {
      set best $index
      set best_gap $gap
    }
  }
  if {$best < 0} { error "only [expr {[llength $sites] / 3}] spare clusters fit, $spare_clusters asked for" }
  lappend sites grid {*}[lindex $candidates $best]
  set candidates [lreplace $candidates $best $best]
}

# CLUSTERS
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set spare_log [open $out_dir/spares.txt w]
set spares [dict create]
set cluster 0
foreach {region x y} $sites {
  set name [format spare_%02d $cluster]
  set low [odb::dbNet_create $block ${name}_lo]
  set high [odb::dbNet_create $block ${name}_hi]
  set cells [concat $spare_ties $spare_gates $spare_flop]
  if {$region in $spare_clock_gate_regions} { lappend cells $spare_clock_gate }
  set offset 0.0
  set line 0
  foreach cell $cells {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} { error "no master $cell" }
    regsub {x[0-9p]+$} $cell {} kind
    set inst [odb::dbInst_create $block $master ${name}_[string tolower $kind]]
    dict set spares [$inst getName] $region
    $inst setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round(($y + $line * $row_height) * $dbu)}]
    $inst setPlacementStatus PLACED
    set width [expr {[$master getWidth] / double($dbu)}]
    set offset [expr {$offset + $width}]
    if {$offset > 2.2} {
      set offset 0.0
      incr line
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$kind eq "TIELO"} { odb::dbITerm_connect [$inst findITerm $pin] $low }
        if {$kind eq "TIEHI"} { odb::dbITerm_connect [$inst findITerm $pin] $high }
        continue
      }
      set tie [expr {$kind in {INV NAND2 NAND4 AND2 XNOR2 OAI21} ? $high : $low}]
      odb::dbITerm_connect [$inst findITerm $pin] $tie
    }
    if {$kind ne "SDFH"} { $inst setDoNotTouch 1 }
    puts $spare_log "$name $region [format %.1f $x] [format %.1f $y] [$inst getName] [$master getName]"
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr cluster
}
close $spare_log

set held [lmap inst [$block getInsts] {
  expr {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $spares [$inst getName]] ? $inst : [continue]}
}]
foreach inst $held { $inst setPlacementStatus FIRM }
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
global_connect
puts "spares: $cluster clusters, [dict size $spares] cells"

# CHECKS
check_placement -verbose
report_design_area
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/place_detail_drv.rpt

# CHECKPOINT
write_db $out_dir/place_detail.odb
write_def $out_dir/place_detail.def
