source flow/settings.tcl
set_thread_count $thread_count
set out_dir $::env(STAGE_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [dict get $corner_libs slow] $macro_libs] { read_liberty $lib }
read_db $out_dir/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set failures 0

proc verdict {name problems} {
  global failures
  if {[llength $problems] == 0} {
    puts "CHECK PASS $name"
  } else {
    puts "CHECK FAIL $name: [llength $problems] found, such as [lrange $problems 0 39]"
    incr failures
  }
}

# CONSTRAINTS
# Each pattern of the constraints must match an object, and every endpoint must be timed. The mode's file is
# read into this session; the other mode gets a session of its own.
set mode $::env(MODE)
with_output_to_variable sdc_messages { read_sdc constraints/$mode.sdc }
set unmatched [lmap line [split $sdc_messages \n] {
  expr {[regexp {not found|does nothing|matches nothing} $line] ? [string trim $line] : [continue]}
}]
verdict "constraints match objects ($mode)" $unmatched
with_output_to_variable setup_messages { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
set listing 0
foreach line [split $setup_messages \n] {
  if {[regexp {unconstrained endpoints} $line]} { set listing 1; continue }
  if {$listing && [regexp {^\s+(\S+)} $line -> endpoint]} { lappend unconstrained $endpoint } else { set listing 0 }
}
# Endpoints behind an asynchronous input are bounded by its set_max_delay alone, which check_setup does not count.
set bounded [dict create]
foreach port $asynchronous_inputs {
  foreach pin [get_fanout -from [get_ports $port] -endpoints_only -flat] { dict set bounded [get_full_name $pin] 1 }
}
set unconstrained [lmap endpoint $unconstrained { expr {[dict exists $bounded $endpoint] ? [continue] : $endpoint} }]
verdict "every endpoint constrained ($mode)" $unconstrained

# MACROS
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend illegal "$name not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend illegal "$name off the placement grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} { lappend illegal "$name turned [$inst getOrient]" }
  foreach other $macros {
    if {$other eq $inst} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
verdict "[llength $macros] macros legal" $illegal

# PLACEMENT
set placement_faults [catch {check_placement} message]
verdict "cells legally placed" [expr {$placement_faults ? [list $message] : {}}]

# SUPPLIES
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL" || ![check_power_grid -net $net]} { lappend open "grid $net" }
}
verdict "every supply pin connected" $open

# Each macro takes its supply on M4, so the grid must drop vias onto M4 inside every macro for both nets.
set unreached {}
foreach net_name {VDD VSS} {
  set vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} continue
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
      if {[[$via getBottomLayer] getName] eq "M4"} { lappend vias [$shape getBox] }
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set count 0
    foreach via $vias {
      if {[$via xMin] >= [$box xMin] && [$via xMax] <= [$box xMax] && [$via yMin] >= [$box yMin] && [$via yMax] <= [$box yMax]} {
        incr count
      }
    }
    if {$count == 0} { lappend unreached "[$inst getName] $net_name" }
  }
}
verdict "every macro supply pin reached" $unreached

if {$failures > 0} { exit 1 }
