source flow/settings.tcl
set_thread_count $thread_count
set out_dir $::env(STAGE_DIR)

# DESIGN AT THE TYPICAL CORNER
# The routed trees land a few ps off the match that the tree stage made on estimated wires (3.8 ps at TT in
# trial t15). Root buffers of the earlier tree go from SLVT to their LVT twins, one at a time while the match
# at TT shrinks. A twin has the same footprint, so no wire moves.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [dict get $corner_libs typical] $macro_libs] { read_liberty $lib }
read_db $out_dir/route_detail.odb
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/clock_trim.spef
read_spef $out_dir/clock_trim.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# ROOT BUFFER SWAPS
set block [ord::get_db_block]
set db [ord::get_db]
proc match {} { expr {[mean_clock_arrival clk_core] - [mean_clock_arrival clk_mem]} }

set before [match]
set earlier [expr {$before > 0 ? "clk_mem" : "clk_core"}]
set candidates {}
foreach inst [$block getInsts] {
  if {[string match ${earlier}_insertion* [$inst getName]] && [regexp {^(.*)_SL$} [[$inst getMaster] getName] -> stem]} {
    set twin [$db findMaster ${stem}_L]
    if {$twin ne "NULL"} { lappend candidates $inst $twin }
  }
}
if {[llength $candidates] == 0} { error "clock trim: no SLVT root buffer on $earlier" }

set swapped {}
set now $before
while 1 {
  set best ""
  foreach {inst twin} $candidates {
    if {[$inst getName] in $swapped} continue
    set old [$inst getMaster]
    $inst swapMaster $twin
    set trial [match]
    $inst swapMaster $old
    if {abs($trial) < abs($now) && ($best eq "" || abs($trial) < abs($best_match))} {
      set best $inst
      set best_twin $twin
      set best_match $trial
    }
  }
  if {$best eq ""} break
  $best swapMaster $best_twin
  lappend swapped [$best getName]
  set now $best_match
}
puts [format "Clock trim: clk_core to clk_mem %.1f ps at TT on the routes, %.1f ps after %d root buffers of %s went to LVT%s" \
  $before $now [llength $swapped] $earlier [expr {[llength $swapped] ? " ([join $swapped {, }])" : ""}]]

# CHECKPOINT
write_db $out_dir/clock_trim.odb
write_def $out_dir/clock_trim.def
