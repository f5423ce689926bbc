source flow/settings.tcl
set_thread_count $thread_count
set out_dir $::env(STAGE_DIR)
set corner $::env(CORNER)

# LAYOUT AT ONE CORNER
# Before the route every net is timed on placement estimates, so the nets that gain a spare's input carry its
# pin load. The routed database is timed on its extracted parasitics.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [dict get $corner_libs $corner] $macro_libs] { read_liberty $lib }
if {[info exists ::env(ECO_SPEF)]} {
  read_db $::env(ECO_ROUTED)
  source $platform/setRC.tcl
  read_spef $::env(ECO_SPEF)
} else {
  read_def $::env(ECO_PATCHED)
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# PATHS THROUGH THE CHANGED NETS
# Setup is read at the slow corner and hold at the fast one. A tie net carries no path.
set check [expr {$corner eq "fast" ? "min" : "max"}]
set floor [expr {$corner eq "fast" ? 0 : $setup_floor}]
set figures [open $::env(ECO_TIMING) w]
set misses 0
set timed 0
set changed_file [open $::env(ECO_CHANGED)]
foreach line [split [string trim [read $changed_file]] \n] {
  lassign [split $line " "] name kind
  if {$kind eq "tie"} continue
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} { error "no changed net $name in the patched layout" }
  set paths [find_timing_paths -path_delay $check -through $net -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts $figures "$name $kind $corner $check -"
    continue
  }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack] * 1.0}]
  puts $figures [format "%s %s %s %s %.1f %s" $name $kind $corner $check $slack [get_full_name [get_property $path endpoint]]]
  incr timed
  if {$slack < $floor} { incr misses }
}
close $changed_file
close $figures
puts "ECO2: $timed changed nets timed at $corner, $misses under $floor ps"
if {$timed == 0} { error "no path through a changed net was timed" }
if {$misses > 0} { error "$misses changed nets have paths under $floor ps at $corner" }
