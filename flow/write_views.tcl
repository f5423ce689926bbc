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

# VIEWS
switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
  }
  liberty {
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    read_spef $::env(SPEF)
    write_timing_model -library_name nowra_dss_$corner $::env(OUTPUT)
  }
  sdc {
    # The written constraints hold the reference pins that the port budgets count from, and source nothing.
    set ::clock_tree_built 1
    read_sdc constraints/$::env(MODE).sdc
    read_spef $::env(SPEF)
    write_sdc -map_hpins $::env(OUTPUT)
  }
  default { error "unknown view $view" }
}
