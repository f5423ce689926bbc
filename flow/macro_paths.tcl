source flow/settings.tcl
set_thread_count $thread_count
set out_dir $::env(STAGE_DIR)
set corner $::env(CORNER)

# DESIGN AT ONE CORNER
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [dict get $corner_libs $corner] $macro_libs] { read_liberty $lib }
read_db $out_dir/final.odb
source $platform/setRC.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# PATHS THROUGH THE MACROS
# Setup is read at the slow corner and hold at the fast one. A path from a macro starts at its clock pin and
# leaves by a data output; a path to a macro ends at a data, address or control input.
set check [expr {$corner eq "fast" ? "min" : "max"}]
proc worst_of {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} { return "-" }
  format %.1f [get_property [lindex $ends 0] slack]
}

set figures [open $::env(MACRO_FIGURES) w]
foreach cell [lsort [lmap instance [get_cells -filter "ref_name =~ fakeram*" *] { get_full_name $instance }]] {
  set outputs [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
  set inputs [get_pins -of_objects [get_cells $cell] -filter "direction == input && name != clk"]
  puts $figures [format "%s %s %s from %s to %s" $corner $check $cell \
    [worst_of -path_delay $check -through $outputs] [worst_of -path_delay $check -to $inputs]]
}
close $figures
