source flow/settings.tcl
set_thread_count $thread_count

# ECO PARASITICS
# OpenROAD extracts the ECO's routed DEF. The router, reading a routed DEF, gave release 1.5's nets 30 to 45%
# less resistance than in its own routed session (_00503_ 338 against 592 ohm), while OpenROAD came within 2%.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(ECO_DEF)
foreach lib [dict get $corner_libs typical] { read_liberty $lib }
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
