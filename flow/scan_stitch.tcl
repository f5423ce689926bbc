source flow/settings.tcl
set_thread_count $thread_count
set out_dir $::env(STAGE_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [dict get $corner_libs slow] $macro_libs] { read_liberty $lib }
read_db $out_dir/place_global.odb
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# FLOPS BY DOMAIN
set domain_of [dict create]
foreach clock $scan_domains {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} { dict set domain_of [$inst getName] $clock }
  }
}
set flops [lmap inst [$block getInsts] {
  expr {[regexp {^SDFH} [[$inst getMaster] getName]] ? $inst : [continue]}
}]
foreach inst $flops {
  if {![dict exists $domain_of [$inst getName]]} { error "no functional clock reaches [$inst getName]" }
}

# SYNCHRONIZER FIRST STAGES
# A flop whose data comes within a few gates from another domain or an asynchronous input is the first stage
# of a synchronizer. A chain must not end on one, because its scan output would then carry that crossing.
proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDFH|DFF|ICG)} [$master getName]]}
}

proc cone_sources {net depth} {
  set sources {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend sources port [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[is_register $driver]} {
      lappend sources register [$driver getName]
    } elseif {$depth > 0} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend sources {*}[cone_sources [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $sources
}

set first_stages [dict create]
foreach inst $flops {
  set data_net [[$inst findITerm D] getNet]
  if {$data_net eq "NULL"} continue
  set domain [dict get $domain_of [$inst getName]]
  foreach {kind name} [cone_sources $data_net 3] {
    set crossing [expr {$kind eq "port" ? $name in $asynchronous_inputs :
      [dict exists $domain_of $name] && [dict get $domain_of $name] ne $domain}]
    if {$crossing} { dict set first_stages [$inst getName] 1 }
  }
}
puts "Scan: [dict size $first_stages] synchronizer first stages"

# CHAINS PER DOMAIN
# Chains are shared out in proportion to each domain's flops, at least one each, by largest remainder.
set counts [dict create]
foreach clock $scan_domains { dict set counts $clock 0 }
dict for {name clock} $domain_of { dict incr counts $clock }
set total [tcl::mathop::+ {*}[dict values $counts]]
set chains_of [dict create]
set remainders {}
foreach clock $scan_domains {
  set quota [expr {double($scan_chain_count) * [dict get $counts $clock] / $total}]
  dict set chains_of $clock [expr {max(1, int($quota))}]
  lappend remainders [list $clock [expr {$quota - int($quota)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {[tcl::mathop::+ {*}[dict values $chains_of]] >= $scan_chain_count} break
  dict incr chains_of [lindex $entry 0]
}

# ORDER BY LOCATION
# Flops are taken in a serpentine over bands of rows, and each domain's sequence is cut into chains of equal
# length, so that every chain covers one compact stretch of the die.
proc serpentine_key {inst band} {
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  list $row [expr {$row % 2 ? -$x : $x}]
}

set band [expr {round($scan_band_height * $dbu)}]
set chains {}
foreach clock $scan_domains {
  set keyed [lmap inst $flops {
    if {[dict get $domain_of [$inst getName]] ne $clock} continue
    list {*}[serpentine_key $inst $band] $inst
  }]
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
  set count [dict get $chains_of $clock]
  set length [llength $ordered]
  set ends {}
  for {set chain 0} {$chain < $count} {incr chain} { lappend ends [expr {($chain + 1) * $length / $count - 1}] }
  foreach end $ends {
    if {![dict exists $first_stages [[lindex $ordered $end] getName]]} continue
    for {set distance 1} {$distance < $length} {incr distance} {
      set found -1
      foreach other [list [expr {$end - $distance}] [expr {$end + $distance}]] {
        if {$other >= 0 && $other < $length && $other ni $ends
            && ![dict exists $first_stages [[lindex $ordered $other] getName]]} { set found $other; break }
      }
      if {$found >= 0} break
    }
    if {$found < 0} { error "every flop of $clock is a synchronizer first stage" }
    set moved [lindex $ordered $found]
    lset ordered $found [lindex $ordered $end]
    lset ordered $end $moved
  }
  set first 0
  foreach end $ends {
    lappend chains [list $clock [lrange $ordered $first $end]]
    set first [expr {$end + 1}]
  }
}

# STITCHING
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Removes a net that nothing reads any more, with the tie cells and buffers that only drove it.
proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    if {![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} continue
    set inputs [lmap iterm [$driver getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    odb::dbInst_destroy $driver
    foreach input $inputs { remove_unread $input }
  }
}

# Each scan output leaves through an AND with test_mode, so that it stays low and untimed in functional mode.
set test_mode [[$block findBTerm test_mode] getNet]
set gate_master [$db findMaster $scan_out_gate]
set report [open $out_dir/scan_chains.txt w]
set order [open $out_dir/scan_order.txt w]
set index 0
foreach entry $chains {
  lassign $entry clock members
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach inst $members {
    puts $order "$index [$inst getName]"
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "[$inst getName]_scan"]
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    remove_unread $old
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  lassign [[lindex $members end] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  set out_net [odb::dbNet_create $block "scan_out_$index"]
  [$gate findITerm Y] connect $out_net
  $scan_out connect $out_net
  puts $report "$index $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
  incr index
}
close $report
close $order
puts "Scan: chains per domain [dict get $chains_of clk_core] [dict get $chains_of clk_mem] [dict get $chains_of hclk]"

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. Its sinks are split in halves across the longer side until a
# group fits one buffer, and the buffers are grouped the same way level by level up to one root at the port.
proc split_by_place {items limit} {
  if {[llength $items] <= $limit} { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_by_place [lrange $sorted $half end] $limit]
}

set scan_en [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster $scan_enable_buffer]
set items [lmap iterm [$scan_en getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  list $iterm $x $y
}]
set level 0
set limit $scan_enable_fanout
while {$level == 0 || [llength $items] > 1} {
  set next {}
  set group_index 0
  foreach group [split_by_place $items $limit] {
    set name "scan_en_tree_${level}_$group_index"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    set input [$buffer findITerm A]
    $input connect $scan_en
    lappend next [list $input $x $y]
    incr group_index
  }
  set items $next
  set limit $scan_enable_branches
  incr level
}
puts "Scan: scan_en tree of $level levels"
global_connect

# CHECKPOINT
write_db $out_dir/scan_stitch.odb
write_def $out_dir/scan_stitch.def
