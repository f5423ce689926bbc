source flow/settings.tcl
set_thread_count $thread_count
set out_dir $::env(STAGE_DIR)
set corner $::env(CORNER)

# DESIGN AT ONE CORNER
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [dict get $corner_libs $corner] $macro_libs] { read_liberty $lib }
read_db $out_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
read_spef $out_dir/final.spef

# Cell and wire delay are split without derates, which would only scale both.
foreach side {-early -late} {
  set_timing_derate $side -cell_delay 1.0
  set_timing_derate $side -net_delay 1.0
}

# CLOCK PATHS
# Every twentieth clk_core register in name order, each with the clock path from the port expanded. A line of
# an output pin carries the delay of its cell, a line of an input pin that of the wire before it. The root
# buffers that the tree stage adds for insertion are counted apart from the cells that fan the tree out.
set output_pins {Y GCLK}
set figures [open $::env(SPLIT_FIGURES) w]
set registers [lsort [lmap pin [all_registers -clock clk_core -rise_clock clk_core -clock_pins] {
  set master [get_property [get_property [get_cells -of_objects $pin] liberty_cell] name]
  expr {[string match SDFH* $master] ? [get_full_name $pin] : [continue]}
}]]
for {set index 0} {$index < [llength $registers]} {incr index 20} {
  set pin [lindex $registers $index]
  with_output_to_variable text {
    report_checks -from [get_pins $pin] -path_delay max -format full_clock_expanded -digits 3
  }
  set cell 0.0
  set root 0.0
  set wire 0.0
  set in_clock 0
  foreach line [split $text "\n"] {
    if {[string match "*clock clk_core (rise edge)*" $line]} { set in_clock 1; continue }
    if {!$in_clock} continue
    if {[regexp {^\s*(-?[\d.]+)\s+[\d.]+\s+[\^v]\s+(\S+)\s+\(} $line -> delay name]} {
      if {[lindex [split $name /] end] in $output_pins} {
        set cell [expr {$cell + $delay}]
        if {[string match *_insertion* $name]} { set root [expr {$root + $delay}] }
      } else {
        set wire [expr {$wire + $delay}]
      }
      if {$name eq $pin} break
    } elseif {[regexp {^\s*(-?[\d.]+)\s+[\d.]+\s+[\^v]\s+clk_core \(in\)} $line -> delay]} {
      set wire [expr {$wire + $delay}]
    }
  }
  if {!$in_clock || $cell == 0.0} { error "no clock path read for $pin" }
  puts $figures [format "%s %.3f %.3f %.3f" $pin $cell $root $wire]
}
close $figures
puts "Clock split: [expr {([llength $registers] + 19) / 20}] clk_core registers at $corner"
