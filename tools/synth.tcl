source flow/settings.tcl
set out_dir $::env(SYNTH_DIR)
set_thread_count $thread_count

# LIBRARIES
# The first library sets the units, so the slow LVT cells come first and the macros last.
foreach lib [concat [dict get $corner_libs slow] $macro_libs] { read_liberty $lib }
read_lef [concat $tech_lef $cell_lefs $macro_lefs]
set_dont_use [concat $dont_use_cells $synthesis_dont_use_cells]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# REGISTERS
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top nowra_dss $::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
# Clock gates that the RTL instantiates stay, also one whose enable synthesis finds constant.
set_dont_touch [get_cells *u_icg]

# AIM
# Synthesis aims at 85% of each period. At its default aim, the full period, it left the phase detector's
# tree met by 3 ps by its own estimate of the layout, which expects the buffer trees and sizes that layout
# repair brings; at the start of the placement-stage repair the same paths missed 0.909 ns by 231 ps.
set_layout_estimate -figures {aim 0.85}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# REPORTS
report_results > $out_dir/synth_results.rpt
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_checks -path_count 20 -format end > $out_dir/synth_ends.rpt
write_netlist $out_dir/synth.v
