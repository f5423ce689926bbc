source flow/settings.tcl
set_thread_count $thread_count
set out_dir $::env(STAGE_DIR)
set view $::env(VIEW)

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
set corner [expr {$view eq "liberty" ? $::env(CORNER) : "slow"}]
foreach lib [concat [dict get $corner_libs $corner] $macro_libs] { read_liberty $lib }
read_db $out_dir/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# VIEWS
switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)

    # The abstract blocks the whole block on every layer it uses, and so also on the layers of the supply
    # pins, where the straps are the only shapes. Those layers are opened again, or the chip grid could
    # neither reach the pins nor pass over the block.
    set supply_layers {}
    foreach name {VDD VSS} {
      foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
      }
    }
    set top_signal_level [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
    set file [open $::env(OUTPUT)]
    set text [read $file]
    close $file
    set start [string first "\n  OBS\n" $text]
    set end [string first "\n  END\n" $text $start]
    if {$start < 0 || $end < 0} { error "no obstructions in $::env(OUTPUT)" }
    set obstructions [string range $text $start $end]
    foreach layer [lsort -unique $supply_layers] {
      if {[[$tech findLayer $layer] getRoutingLevel] <= $top_signal_level} { error "supply pins on $layer, a signal layer" }
      if {![regsub "\n    LAYER $layer ;\n(\[^\n\]*RECT\[^\n\]*\n)+" $obstructions "\n" obstructions]} {
        error "no obstruction on $layer in $::env(OUTPUT)"
      }
    }
    set file [open $::env(OUTPUT) w]
    puts -nonewline $file "[string range $text 0 [expr {$start - 1}]]$obstructions[string range $text [expr {$end + 1}] end]"
    close $file
  }
  liberty {
    # The constraints pick each budget's reference register from the clock arrivals they see, so they are
    # read after the parasitics, as sign-off reads them.
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)

    # The model leaves out exceptions given with -to, so the shift view would time the data inputs of the
    # flops that the shift constraints set false. Their check arcs are disabled for the model instead.
    if {$::env(MODE) eq "shift"} {
      set_disable_timing -from CLK -to D [get_cells -filter "ref_name =~ SDFH*" *]
    }
    write_timing_model -library_name nowra_dss_$::env(MODE)_$corner $::env(OUTPUT)

    # The model's area is the sum of its instances, about half the footprint. It is set to the die area, which
    # the chip's floorplan and area figures count.
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set footprint [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
    set file [open $::env(OUTPUT)]
    set text [read $file]
    close $file
    if {[regexp -all {\n    area : [0-9.]+;} $text] != 1} { error "no single cell area in $::env(OUTPUT)" }
    regsub {\n    area : [0-9.]+;} $text "\n    area : $footprint;" text
    set file [open $::env(OUTPUT) w]
    puts -nonewline $file $text
    close $file
  }
  sdc {
    # The written constraints hold the reference pins that the port budgets count from, and source nothing.
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/$::env(MODE).sdc
    write_sdc -map_hpins $::env(OUTPUT)
  }
  default { error "unknown view $view" }
}
