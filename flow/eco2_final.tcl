source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $thread_count
set out_dir $::env(STAGE_DIR)

# SPLICED LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(ECO_SPLICED)
set_routing_layers -signal $signal_layers -clock $clock_layers

# CHECKS
drt::check_drc -output_file [file normalize $out_dir/eco2_final_drc.rpt]
set drc_report [open $out_dir/eco2_final_drc.rpt]
set violations [regexp -all {violation type} [read $drc_report]]
close $drc_report
set faults [wiring_faults]
puts "ECO2: $violations router violations, $faults wiring faults in the spliced layout"
if {$violations + $faults > 0} { error "the spliced layout is not clean" }

# CHECKPOINT
write_db $out_dir/final.odb
write_def $out_dir/final.def
