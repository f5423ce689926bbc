source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $thread_count
set out_dir $::env(STAGE_DIR)

# RELEASED DATABASE
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [dict get $corner_libs slow] $macro_libs] { read_liberty $lib }
read_db $::env(ECO_START)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# PATCH
# One line a change, its words split at spaces: database names keep the backslashes of escaped brackets.
set removed {}
set new_nets {}
set new_cells {}
set reconnected {}
set siblings [dict create]
set patch_file [open $::env(ECO_PATCH)]
foreach line [split [string trim [read $patch_file]] \n] {
  set words [split $line " "]
  switch [lindex $words 0] {
    removed { lappend removed [lindex $words 1] }
    net { lappend new_nets [lindex $words 1] }
    cell { lappend new_cells [lrange $words 1 end] }
    reconnect { lappend reconnected [lrange $words 1 end] }
    siblings { dict set siblings [lindex $words 1] [lrange $words 2 end] }
    default { error "can't read the patch line: $line" }
  }
}
close $patch_file

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name in the released database" }
  return $inst
}

proc net {name} {
  set found [[ord::get_db_block] findNet $name]
  if {$found eq "NULL"} { error "no net $name in the database" }
  return $found
}

# Every net whose pins change loses its wires and is routed again.
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
}

# LOCKED START
# Only the patch's cells may move. Every cell of the released database keeps its place through this stage and
# the repairs after it.
remove_fillers
set start_cells 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr start_cells
  }
}
puts "ECO: $start_cells cells of the released database locked"
global_route -start_incremental

# REMOVED CELLS
foreach name $removed {
  set inst [instance $name]
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  odb::dbInst_destroy $inst
}
puts "ECO: [llength $removed] cells removed"

# NEW NETS AND CELLS
foreach name $new_nets { odb::dbNet_create $block $name }
set created {}
foreach cell $new_cells {
  set master [$db findMaster [lindex $cell 1]]
  if {$master eq "NULL"} { error "no master [lindex $cell 1]" }
  set inst [odb::dbInst_create $block $master [lindex $cell 0]]
  foreach {pin name} [lrange $cell 2 end] {
    [$inst findITerm $pin] connect [net $name]
    touch [net $name]
  }
  lappend created $inst
}

# GATED BRANCHES
# As the tree stage does for every released clock gate, one clock buffer drives the gate's registers: the gate
# alone gave 165 ps of slew at their clock pins.
set branch_buffers {}
foreach inst $created {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  $gated setSigType CLOCK
  set leaf [odb::dbNet_create $block clknet_0_[$gated getName]]
  $leaf setSigType CLOCK
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $leaf
  }
  set buffer [odb::dbInst_create $block [$db findMaster $clock_buffer] clkbuf_0_[$gated getName]]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $leaf
  touch $gated
  touch $leaf
  lappend branch_buffers $buffer
}

# RECONNECTED PINS
foreach change $reconnected {
  lassign $change name pin net_name
  set iterm [[instance $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [net $net_name]
  touch [net $net_name]
}
global_connect

proc distance {inst_a inst_b} {
  lassign [$inst_a getLocation] xa ya
  lassign [$inst_b getLocation] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# PLACES
# Each new cell starts at the mean of the cells it shares nets with, the released ones first. Cells that meet
# only other new cells take their places from those in later passes.
set placed [dict create]
foreach inst $created { dict set placed [$inst getName] 0 }
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $created {
    if {[dict get $placed [$inst getName]]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $placed [$neighbour getName]] && ![dict get $placed [$neighbour getName]]} continue
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count == 0} continue
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
foreach buffer $branch_buffers {
  set sum_x 0
  set sum_y 0
  set sinks [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {
    expr {[$iterm getInst] eq $buffer ? [continue] : [$iterm getInst]}
  }]
  foreach sink $sinks {
    lassign [$sink getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
  lappend created $buffer
}
set unplaced [dict keys [dict filter $placed value 0]]
if {[llength $unplaced] > 0} { error "new cells with no placed neighbour: [lrange $unplaced 0 4]" }

# GATE SIZE
# The placement-stage repair sized every released gate while it still drove its registers directly, and the
# tree was balanced with those sizes. The new gate takes the size of the nearest released gate, so that its
# branch arrives with theirs: left as synthesized, it clocked its registers 36 ps late at TT.
set released_gates [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "LOCKED" ? $inst : [continue]}
}]
foreach inst $created {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set nearest ""
  foreach gate $released_gates {
    if {$nearest eq "" || [distance $inst $gate] < [distance $inst $nearest]} { set nearest $gate }
  }
  $inst swapMaster [$nearest getMaster]
  puts "ECO: [$inst getName] sized as [[$nearest getMaster] getName], like [$nearest getName]"
}

# CLOCK PINS
# A port register's arrival sets its port budget, so no new sink joins a leaf that clocks one. A flop is a port
# register when a port reaches its data input, or its output reaches a port, directly or through one buffer.
proc through_buffer {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend nets [$other getNet] }
      }
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    if {[$input getNet] ne "NULL"} { lappend nets [$input getNet] }
  }
  return $nets
}

proc at_port {net} {
  foreach reached [through_buffer $net] {
    if {[llength [$reached getBTerms]] > 0} { return 1 }
  }
  return 0
}

set port_leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  if {($data ne "NULL" && [at_port $data]) || ($output ne "NULL" && [at_port $output])} {
    dict set port_leaves [[[$inst findITerm CLK] getNet] getName] 1
  }
}
puts "ECO: [dict size $port_leaves] clock leaves hold port registers"


# The leaf nearest the new sink among those of the registers that share its clock in the new netlist, and the
# register of that leaf nearest the sink.
proc nearest_leaf {inst siblings} {
  global port_leaves
  set best ""
  foreach name $siblings {
    set sibling [instance $name]
    set leaf [[$sibling findITerm CLK] getNet]
    if {[dict exists $port_leaves [$leaf getName]]} continue
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    set reach [distance $inst [$driver getInst]]
    set near [distance $inst $sibling]
    if {$best eq "" || $reach < [lindex $best 0] || ($reach == [lindex $best 0] && $near < [lindex $best 1])} {
      set best [list $reach $near $leaf $sibling]
    }
  }
  if {$best eq ""} { error "no clock leaf without port registers for [$inst getName]" }
  return [lrange $best 2 3]
}

# The tree stage balanced the released gates on leaves that drive gates alone, so a new gate goes on the nearest
# such leaf of its clock: on a register leaf it clocked its registers 41 ps after the others at TT.
proc clock_root {net} {
  global clock_buffer
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set master [[[$driver getInst] getMaster] getName]
    if {$master eq $clock_buffer} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } else {
      break
    }
  }
  return [$net getName]
}

proc nearest_gate_leaf {inst siblings} {
  global port_leaves released_gates
  set roots [dict create]
  foreach name $siblings { dict set roots [clock_root [[[instance $name] findITerm CLK] getNet]] 1 }
  set best ""
  foreach gate $released_gates {
    set leaf [[$gate findITerm CLK] getNet]
    if {[dict exists $port_leaves [$leaf getName]] || ![dict exists $roots [clock_root $leaf]]} continue
    set flops [lmap iterm [$leaf getITerms] {
      expr {[string match SDFH* [[[$iterm getInst] getMaster] getName]] ? 1 : [continue]}
    }]
    if {[llength $flops] > 0} continue
    set reach [distance $inst [[$leaf getFirstOutput] getInst]]
    if {$best eq "" || $reach < [lindex $best 0]} { set best [list $reach $leaf $gate] }
  }
  if {$best eq ""} { error "no leaf of clock gates alone for [$inst getName]" }
  return [lrange $best 1 2]
}

set neighbour_of [dict create]
foreach inst $created {
  set name [$inst getName]
  if {![dict exists $siblings $name]} continue
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lassign [nearest_gate_leaf $inst [dict get $siblings $name]] leaf gate
    [$inst findITerm CLK] connect $leaf
    touch $leaf
    lassign [nearest_leaf $inst [dict get $siblings $name]] - neighbour
    dict set neighbour_of $name $neighbour
    puts "ECO: $name on [$leaf getName] beside [$gate getName], scan neighbour [$neighbour getName]"
    continue
  }
  lassign [nearest_leaf $inst [dict get $siblings $name]] leaf neighbour
  [$inst findITerm CLK] connect $leaf
  touch $leaf
  dict set neighbour_of $name $neighbour
  puts "ECO: $name on [$leaf getName], beside [$neighbour getName]"
}

# SCAN
# The chains of a domain must stay within one flop of each other, so each new flop joins a shortest chain of
# its clock, right after the released flop of that chain nearest to it, and takes that flop's scan enable net.
# A hold cell on the released link stays in front of the new flop.
# The new gate's test enable takes the scan enable net of the flop beside it.
set chains [dict create]
set chain_of [dict create]
set order_file [open $::env(ECO_ORDER_IN)]
foreach line [split [string trim [read $order_file]] \n] {
  lassign [split $line " "] index name
  dict lappend chains $index $name
}
close $order_file
dict for {index members} $chains {
  foreach name [lrange $members 0 end-1] { dict set chain_of $name $index }
}

set flops_of_root [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $chain_of [$inst getName]]} continue
  dict lappend flops_of_root [clock_root [[$inst findITerm CLK] getNet]] $inst
}

proc scan_neighbour {inst} {
  global chains chain_of flops_of_root
  set candidates [dict get $flops_of_root [clock_root [[$inst findITerm CLK] getNet]]]
  set shortest ""
  foreach flop $candidates {
    set length [llength [dict get $chains [dict get $chain_of [$flop getName]]]]
    if {$shortest eq "" || $length < $shortest} { set shortest $length }
  }
  set best ""
  foreach flop $candidates {
    if {[llength [dict get $chains [dict get $chain_of [$flop getName]]]] != $shortest} continue
    if {$best eq "" || [distance $inst $flop] < [distance $inst $best]} { set best $flop }
  }
  return $best
}

foreach inst $created {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set enable [[[dict get $neighbour_of [$inst getName]] findITerm SE] getNet]
    [$inst findITerm SE] connect $enable
    touch $enable
    continue
  }
  if {![string match SDFH* $master]} continue
  set neighbour [scan_neighbour $inst]
  set enable [[$neighbour findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  touch $enable

  set index [dict get $chain_of [$neighbour getName]]
  set members [dict get $chains $index]
  set position [lsearch -exact $members [$neighbour getName]]
  set next [instance [lindex $members [expr {$position + 1}]]]
  set scan_input [$next findITerm SI]
  set link [$scan_input getNet]
  set traced $link
  while {$traced ne [[$neighbour findITerm QN] getNet]} {
    set driver [$traced getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(HB|BUF)} [[[$driver getInst] getMaster] getName]]} {
      error "chain $index does not run from [$neighbour getName] to [$next getName]"
    }
    set traced [[[$driver getInst] findITerm A] getNet]
  }
  $scan_input disconnect
  $scan_input connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $link
  touch $link
  touch [[$inst findITerm QN] getNet]
  dict set chains $index [linsert $members [expr {$position + 1}] [$inst getName]]
  puts "ECO: [$inst getName] joins chain $index after [$neighbour getName]"
}

set order_file [open $out_dir/scan_order_cts.txt w]
dict for {index members} $chains {
  foreach name $members { puts $order_file "$index $name" }
}
close $order_file

# LEGAL PLACES
detailed_placement
check_placement -verbose
foreach inst $created {
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}

# ROUTES
foreach name [dict keys $touched] {
  set found [$block findNet $name]
  if {$found eq "NULL"} continue
  if {[llength [$found getITerms]] + [llength [$found getBTerms]] == 0} {
    odb::dbNet_destroy $found
    continue
  }
  set wire [$found getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc [file normalize $out_dir/patch_route_drc.rpt] \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]
filler_placement $fill_cells
global_connect

# CHECKS
set antennas [check_antennas -report_file [file normalize $out_dir/patch_antenna.rpt]]
drt::check_drc -output_file [file normalize $out_dir/patch_drc.rpt]
set drc_report [open $out_dir/patch_drc.rpt]
set violations [regexp -all {violation type} [read $drc_report]]
close $drc_report
set faults [wiring_faults]
puts "ECO: $antennas antenna violations, $violations router violations, $faults wiring faults"
if {$antennas + $violations + $faults > 0} { error "the routes after the patch are not clean" }

# CHECKPOINT
# The repair stages of the release read this database under the name of the detailed route.
write_db $out_dir/route_detail.odb
write_def $out_dir/route_detail.def
