source flow/settings.tcl
set_thread_count $thread_count
set out_dir $::env(STAGE_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $out_dir/scan_swap.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M8 and M9 straps carry the block's supply pins at the pitch of the chip grid that feeds them. M7 joins
# M8 to M6, which run the same way. Its straps stand at a quarter of the supply pitch, one under each M9 strap
# and three between, because at the full pitch the thin M6 straps carried the current of the descriptor macro
# at the west edge 6 to 23 um sideways, and it dropped 3.2% of VDD. M7 carries the fewest signal wires.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.4 -pitch $m7_strap_pitch -offset $m7_strap_pitch
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch $supply_pitch -offset [expr {$supply_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch $supply_pitch -offset [expr {$supply_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays above M6 break the cut spacing rules of the deck, so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# DESCRIPTOR MACRO GRID
# The descriptor macro sits in the south-west corner, 7 to 24 um west of the first M9 strap, and had the worst
# drop. Its M7 straps stand at 6 um so that three columns carry the current down from M8. A macro grid that
# names a layer cuts the core straps of that layer over the instance. So this grid places every M7 strap over
# the macro itself, and leaves M6 to the core grid, whose straps must run on to the M7 strap beside the M9 strap.
set descriptor_macro u_bsc.u_desc.u_ram
set descriptor_m7_pitch 6.0        ;# the closest that a VDD and VSS pair at the core spacing allows
define_pdn_grid -name descriptor -voltage_domains CORE -macro -instances $descriptor_macro -halo 1.0
add_pdn_stripe -grid descriptor -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid descriptor -layer M7 -width 0.544 -spacing 2.4 -pitch $descriptor_m7_pitch -offset 0.0 \
  -starts_with GROUND
add_pdn_connect -grid descriptor -layers {M4 M5}
add_pdn_connect -grid descriptor -layers {M5 M6}
add_pdn_connect -grid descriptor -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid descriptor -layers {M7 M8} -cut_pitch 0.114

# MACRO GRID
# The fakerams take their supply on horizontal M4 stripes, so M5 straps cross each macro and join the M6
# straps of the core grid. Their halo is narrower than that of the rows, so that every row keeps core straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $pattern_macro $table_macro] -halo 1.0
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# CHECKPOINT
write_db $out_dir/power_grid.odb
write_def $out_dir/power_grid.def
