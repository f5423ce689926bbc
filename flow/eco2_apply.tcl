source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $thread_count
set out_dir $::env(STAGE_DIR)

# RELEASED LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(ECO_RELEASE)
set block [ord::get_db_block]

# PATCH
set gates {}
set reconnected {}
set patch_file [open $::env(ECO_PATCH)]
foreach line [split [string trim [read $patch_file]] \n] {
  set words [split $line " "]
  switch [lindex $words 0] {
    gate { lappend gates [lrange $words 1 end] }
    reconnect { lappend reconnected [lrange $words 1 end] }
    default { error "can't read the patch line: $line" }
  }
}
close $patch_file

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins "PIN/[$bterm getName]" }
  return [lsort $pins]
}

proc connections {} {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set result [$net getName] [net_pins $net]
  }
  return $result
}

set before [connections]

# SPARES
# A spare is free while its outputs are open and its inputs sit on nets of tie cells.
proc tie_net {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

proc free_spare {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} { return 0 }
      incr outputs
    } elseif {[tie_net [$iterm getNet]]} {
      incr inputs
    } else {
      return 0
    }
  }
  return [expr {$inputs > 0 && $outputs > 0}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distance from a place to the nearest pin of a net
proc reach {x y net} {
  set best ""
  set boxes {}
  foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
  foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
  foreach box $boxes {
    lassign [centre $box] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} { set best $distance }
  }
  return $best
}

proc existing_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "no net $name in the released layout" }
  return $net
}

set spare_use [dict create]
set spares_by_cell [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match TIE* $master] || ![free_spare $inst]} continue
  dict lappend spares_by_cell $master $inst
}
puts "ECO2: [llength [concat {*}[dict values $spares_by_cell]]] free spares of [dict size $spares_by_cell] cells"

# NEW NETS
# A gate's output names a new net unless the released layout has it.
foreach gate $gates {
  set output [lindex $gate 2]
  if {[$block findNet $output] ne "NULL"} { error "gate [lindex $gate 0] drives $output, which exists" }
  odb::dbNet_create $block $output
}

# MAPPING
# Each gate takes the free spare of its cell with the least sum of distances to its nets: the input nets, and
# the pins that the patch moves onto its output. Nets of gates not yet mapped are left out of the sum.
set mapping_file [open $out_dir/eco2_mapping.txt w]
set added [dict create]
foreach gate $gates {
  lassign $gate name cell output
  set inputs [lrange $gate 3 end]
  set sinks {}
  foreach change $reconnected {
    lassign $change instance pin from to
    if {$to ne $output} continue
    set inst [$block findInst $instance]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} { error "no pin $instance/$pin" }
    lappend sinks [[$inst findITerm $pin] getBBox]
  }
  if {![dict exists $spares_by_cell $cell]} { error "no free spare of $cell for $name" }
  set best ""
  foreach spare [dict get $spares_by_cell $cell] {
    if {[dict exists $spare_use [$spare getName]]} continue
    lassign [centre [$spare getBBox]] x y
    set cost 0
    foreach {pin net_name} $inputs {
      set distance [reach $x $y [existing_net $net_name]]
      if {$distance ne ""} { incr cost $distance }
    }
    foreach box $sinks {
      lassign [centre $box] px py
      incr cost [expr {abs($px - $x) + abs($py - $y)}]
    }
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $spare] }
  }
  if {$best eq ""} { error "every spare of $cell is taken before $name" }
  lassign $best cost spare
  dict set spare_use [$spare getName] $name

  foreach {pin net_name} $inputs {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} { error "$cell has no input $pin for $name" }
    $iterm disconnect
    $iterm connect [existing_net $net_name]
    dict lappend added $net_name $iterm
  }
  set outputs [lmap iterm [$spare getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  if {[llength $outputs] != 1} { error "$cell has [llength $outputs] outputs" }
  [lindex $outputs 0] connect [existing_net $output]
  lassign [$spare getLocation] x y
  puts $mapping_file "$name $cell [$spare getName] $x $y $cost"
  puts "ECO2: $name on [$spare getName] at $x $y, $cost dbu to its nets"
}

# RECONNECTED PINS
foreach change $reconnected {
  lassign $change instance pin from to
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} { error "no instance $instance" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $from} {
    error "$instance/$pin is not on $from"
  }
  $iterm disconnect
  $iterm connect [existing_net $to]
  dict lappend added $to $iterm
}

# SPARE BUFFERS
# A pin that a net gains more than eco_buffer_reach from the nearest pin that the net had takes a free spare
# buffer beside that pin, which drives the long branch. Without them a NOR4xp25 spare read 375 ps of slew at SS
# at the end of a 31 um branch, and a buffer of the release 325 ps at the end of a 68 um one, over the 320 ps
# limit.
set reach [expr {round($eco_buffer_reach * [$block getDbUnitsPerMicron])}]
set buffered 0
# The released wire reaches every pin that the net had, those that the patch moved away included. The new
# nets, whose drivers are the weak spare gates, take their buffers first.
set order [concat [lmap name [dict keys $added] { expr {[dict exists $before $name] ? [continue] : $name} }] \
  [lmap name [dict keys $added] { expr {[dict exists $before $name] ? $name : [continue]} }]]
foreach net_name $order {
  set pins [dict get $added $net_name]
  set net [existing_net $net_name]
  set new_pins [lmap iterm $pins { $iterm getId }]
  set old_boxes {}
  foreach iterm [$net getITerms] {
    if {[$iterm getId] ni $new_pins} { lappend old_boxes [$iterm getBBox] }
  }
  foreach bterm [$net getBTerms] { lappend old_boxes [$bterm getBBox] }
  if {[dict exists $before $net_name]} {
    foreach pin [dict get $before $net_name] {
      lassign [split $pin /] instance pin_name
      if {$instance eq "PIN"} continue
      lappend old_boxes [[[$block findInst $instance] findITerm $pin_name] getBBox]
    }
  }
  set far {}
  set attach ""
  foreach iterm $pins {
    lassign [centre [$iterm getBBox]] x y
    set nearest ""
    foreach box $old_boxes {
      lassign [centre $box] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $px $py] }
    }
    if {$nearest eq "" || [lindex $nearest 0] <= $reach} continue
    lappend far $iterm
    if {$attach eq ""} { set attach [lrange $nearest 1 2] }
  }
  if {$far eq {}} continue

  # A far pin on the output of a single-input inverter or buffer that is near that cell's input net reads a
  # spare copy of the cell beside it instead: one such inverter of the release lies 68 um from the counter
  # whose bit it inverts.
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set source ""
  if {$driver ne "" && [regexp {^(INV|BUF)} [[$driver getMaster] getName] -> kind]} {
    set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
    if {[llength $inputs] == 1 && [lindex $inputs 0] ne "NULL"} { set source [lindex $inputs 0] }
  }
  if {$source ne ""} {
    set copy_cell [expr {$kind eq "INV" ? $eco_inverter_cell : $eco_buffer_cell}]
    foreach iterm $far {
      lassign [centre [$iterm getBBox]] x y
      set near 0
      foreach other [$source getITerms] {
        lassign [centre [$other getBBox]] px py
        if {abs($px - $x) + abs($py - $y) <= $reach} { set near 1 }
      }
      if {!$near} continue
      set best ""
      foreach spare [dict get $spares_by_cell $copy_cell] {
        if {[dict exists $spare_use [$spare getName]]} continue
        lassign [centre [$spare getBBox]] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $spare] }
      }
      if {$best eq ""} continue
      lassign $best distance spare
      incr buffered
      set name eco2_b$buffered
      dict set spare_use [$spare getName] $name
      set branch [odb::dbNet_create $block ${name}_net]
      $iterm disconnect
      $iterm connect $branch
      set input [$spare findITerm A]
      $input disconnect
      $input connect $source
      [$spare findITerm Y] connect $branch
      lassign [$spare getLocation] sx sy
      puts $mapping_file "$name $copy_cell [$spare getName] $sx $sy $distance"
      puts "ECO2: $name on [$spare getName] copies [$driver getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set far [lsearch -all -inline -not -exact $far $iterm]
    }
  }
  if {$far eq {}} continue

  # The buffer is weighed by twice its distance from the attach point, which the old driver must cover, and
  # once by its distance to the far pins, which it drives itself.
  lassign $attach ax ay
  set fx 0
  set fy 0
  foreach iterm $far {
    lassign [centre [$iterm getBBox]] x y
    set fx [expr {$fx + $x / [llength $far]}]
    set fy [expr {$fy + $y / [llength $far]}]
  }
  set best ""
  foreach spare [dict get $spares_by_cell $eco_buffer_cell] {
    if {[dict exists $spare_use [$spare getName]]} continue
    lassign [centre [$spare getBBox]] x y
    set distance [expr {2 * (abs($x - $ax) + abs($y - $ay)) + abs($x - $fx) + abs($y - $fy)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $spare] }
  }
  if {$best eq ""} { error "no free spare buffer for $net_name" }
  lassign $best distance spare
  incr buffered
  set name eco2_b$buffered
  dict set spare_use [$spare getName] $name
  set branch [odb::dbNet_create $block ${name}_net]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $branch
  }
  set input [$spare findITerm A]
  $input disconnect
  $input connect $net
  [$spare findITerm Y] connect $branch
  lassign [$spare getLocation] x y
  puts $mapping_file "$name $eco_buffer_cell [$spare getName] $x $y $distance"
  puts "ECO2: $name on [$spare getName] drives [llength $far] pins of $net_name"
}
close $mapping_file
puts "ECO2: $buffered spare buffers"

# CHANGED NETS
# The connection difference of the whole layout, taken before any route: new nets, nets whose pins changed,
# and the tie nets that the mapped spares left. A changed net is upper if it has wire on M6 or above, or a
# via up to M6, all of which stay as released.
set lowest_held_level [[[$block getTech] findLayer M6] getRoutingLevel]
proc upper_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set found 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[[$decoder getVia] getTopLayer] getRoutingLevel]
    } else {
      set layer [[$decoder getLayer] getRoutingLevel]
    }
    if {$layer >= $::lowest_held_level} {
      set found 1
      break
    }
  }
  $decoder -delete
  return $found
}

set after [connections]
set changed_file [open $out_dir/eco2_changed_nets.txt w]
set changed 0
set upper_nets 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set kind [expr {[dict exists $before $name] ? ([tie_net $net] ? "tie" : "existing") : "new"}]
  set upper [upper_wire $net]
  puts $changed_file "$name $kind [expr {$upper ? "upper" : "lower"}]"
  incr changed
  incr upper_nets $upper
}
close $changed_file
puts "ECO2: $changed changed nets, $upper_nets with wires on M6 or above"

# SCRATCH LAYOUT
write_def $out_dir/eco2_patched.def
