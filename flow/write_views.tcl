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
    set model_file [expr {[info exists ::env(MODEL_OUTPUT)] ? $::env(MODEL_OUTPUT) : "[file rootname $::env(OUTPUT)].model.lib"}]
    write_timing_model -library_name nowra_dss_$::env(MODE)_$corner $model_file

    # OCV ON THE DELAY ARCS
    # The model's check arcs and minimum periods hold the derates of the constraints, but its clock-to-output
    # and clock-tree arcs are written underated, whatever form the derates take, and the chip's timers read no
    # Liberty ocv_derate group. Those tables are scaled here by the ratio of derated to underated timing of
    # the same session, per output port and per clock and for each edge. The slew tables stay, since derates
    # scale delays only. A clock's latency is counted from the arrival at its port, which for the falling edge
    # is half a period.
    proc delay_figures {} {
      set figures {}
      foreach port [get_ports -filter "direction == output" *] {
        foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
          dict set figures [get_full_name $port] $property [get_property $port $property]
        }
      }
      foreach clock [all_clocks] {
        set pins [all_registers -clock $clock -rise_clock $clock -clock_pins]
        if {[llength $pins] == 0} continue
        foreach source [get_property $clock sources] {
          foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
            set edge [get_property $source $property]
            set values [lmap pin $pins { expr {[get_property $pin $property] - $edge} }]
            set value [expr {[string match *max* $property] ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
            dict set figures [get_full_name $source] $property $value
          }
        }
      }
      return $figures
    }
    set derated [delay_figures]
    unset_timing_derate
    set underated [delay_figures]

    # Each timing group of the model is scaled by the figures of its pin: late groups and the maximum clock
    # tree by the late arrivals, and the early groups (with an sdf_cond) and the minimum clock tree by the
    # early ones. Any other delay arc stops the writer, since the arrivals above say nothing of it.
    set file [open $model_file]
    set lines [split [read $file] "\n"]
    close $file
    set result {}
    set scaled_tables 0
    set delay_groups 0
    set ratios {}
    set pin ""
    set kind ""
    set property ""
    foreach line $lines {
      if {[regexp {^\s*pin\("?([^")]+)"?\) \{} $line -> name]} {
        set pin $name
      } elseif {[regexp {^\s*timing\(\) \{} $line]} {
        set kind ""
      } elseif {[regexp {^\s*timing_type : (\w+);} $line -> kind]} {
        if {$kind in {rising_edge max_clock_tree_path min_clock_tree_path}} {
          incr delay_groups
        } elseif {![string match *_rising $kind] && ![string match *_falling $kind]
                  && $kind ni {min_pulse_width minimum_period}} {
          error "pin $pin has a $kind arc, which is not derated"
        }
      } elseif {[regexp {^\s*sdf_cond :} $line] && $kind eq "rising_edge"} {
        set kind early_$kind
      } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
        set delay [expr {$kind in {rising_edge max_clock_tree_path} ? "max" : "min"}]
        set property arrival_${delay}_$edge
        if {![dict exists $derated $pin $property] || ![dict exists $underated $pin $property]} {
          error "no arrival for the $kind arc of pin $pin"
        }
        set with_derate [dict get $derated $pin $property]
        set without_derate [dict get $underated $pin $property]
        if {![string is double -strict $with_derate] || ![string is double -strict $without_derate]
            || $with_derate <= 0 || $without_derate <= 0} {
          error "no timed arrival for the $kind arc of pin $pin ($with_derate derated, $without_derate underated)"
        }
        set ratio [expr {$with_derate / $without_derate}]
        dict lappend ratios $delay $ratio
        incr scaled_tables
      }
      if {$property ne "" && [regexp {^(\s*(?:values\()?)"([^"]*)"(.*)$} $line -> head row tail]} {
        set row [join [lmap value [split $row ,] { format %.2f [expr {$value * $ratio}] }] ,]
        set line "$head\"$row\"$tail"
        if {[string match *)* $tail]} { set property "" }
      }
      lappend result $line
    }
    if {$delay_groups == 0 || $scaled_tables != 2 * $delay_groups} {
      error "scaled $scaled_tables delay tables in $delay_groups timing groups of $model_file"
    }
    foreach delay {max min} {
      set values [dict get $ratios $delay]
      puts [format "Delay arcs, %s: %d tables scaled by %.4f to %.4f" $delay [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    set text [join $result "\n"]

    # The model's area is the sum of its instances, about half the footprint. It is set to the die area, which
    # the chip's floorplan and area figures count.
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set footprint [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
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
