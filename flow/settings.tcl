# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]

# LEVEL
# The mainline nowra_dss has one 256x128 pattern macro per expander lane. The derivative nowra_dss_w256 has the
# pattern store in two 256x256 macros, each holding two lanes' words, and is otherwise the mainline: the same
# module, outline, pins and flow. make exports the level that it builds.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "nowra_dss"}]
switch -- $level {
  nowra_dss { set pattern_macro fakeram_256x128 }
  nowra_dss_w256 { set pattern_macro fakeram7_256x256 }
  default { error "unknown level $level" }
}
set table_macro fakeram_256x64
set macro_lefs [lmap macro [list $pattern_macro $table_macro] { string cat $platform/lef/ $macro .lef }]
set macro_libs [lmap macro [list $pattern_macro $table_macro] { string cat $lib_dir/ $macro .lib }]
set cell_gds [lmap vt {L SL R} { file join $platform gds asap7sc7p5t_28_${vt}_220121a.gds }]
set layer_map $platform/KLayout/asap7.lyt
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set thread_count $::env(THREADS)

# SPEED GRADE
# One layout serves both grades. It is built at the faster, 1.1 GHz, and signed off at 1.0 and 1.1 GHz. The
# constraints read their periods in picoseconds from the environment, which make exports from these.
set clk_core_period 909
set clk_mem_period 1818
set hclk_period 4562

# CORNERS
# The fakerams have a typical view only, which serves every corner and is derated in the constraints. Repair
# loads the slow and fast corners. The clock trees are built and judged at the typical one.
set corner_libs {}
foreach {corner tag} {slow SS typical TT fast FF} {
  set files {}
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
    }
  }
  lappend files [lindex [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_*.lib*] 0]
  dict set corner_libs $corner $files
}
set repair_corners {slow fast}

# CELL CHOICE
# RVT cells are read as the port drivers of the constraints, and the RVT delay cells serve hold repair alone.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# Synthesis maps registers in LVT only. Its own estimate of the vector port's paths (450 ps of output delay)
# made it map the 1,024 operand registers and 32 more in SLVT, where the routed paths from them had 283 ps of
# setup at SS at 1.1 GHz; layout repair gives a register SLVT where its paths need it.
set synthesis_dont_use_cells {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL}

# CELL MIX
set hold_area_limit 8.0            ;# percent of standard-cell area
set slvt_limit 35.0                ;# percent of standard cells

# FLOORPLAN
set aspect_ratio 2.0
set target_utilization 0.52
set utilization_tolerance 0.005
set utilization_to_come 0.02        ;# the trees and hold repair added 1.3 points after placement at 80 bins
set cell_growth 1.142              ;# cell area after routing over that of synthesis with scan flops, measured at 102 bins
set core_margin 2.16
# The outline is held at the rows that the sizing rule gave the mainline with ECO 1 merged (release 1.1 had
# 436), so that the RTL changes of the faster grade move utilization and not the die, whose next step of two
# rows would pass the die goal.
set core_rows 438
set macro_halo 2.16
set min_row_length 14.0
set logger_channel 20.0            ;# between the histogram banks
set tap_distance 25                ;# sign-off allows 30 um from any cell to a tap

# PINS
set north_south_pin_layers {M5 M7}
set east_west_pin_layers {M4 M6}

# POWER GRID
set supply_pitch 40.0              ;# chip grid that feeds the M8 and M9 straps
set m7_strap_pitch 10.0            ;# a quarter of the supply pitch

# PLACEMENT
set place_density 0.45

# SPARES
# Clusters of spare cells for a metal-only change, put in once the placement is legal.
# Each cluster holds one of each gate, one scan flop and a tie cell of each level, and the clusters at the
# configuration and status registers also a clock gate. spare_dense puts clusters at the registers that a
# later change is most likely to touch, each group split along x. The rest come from a grid of spare_grid
# columns and rows over the standard-cell rows, farthest site first. A grid site in a keep-out moves to the
# nearest room. Sizes and counts are derived in the plan, section Release 1.5.
set spare_gates {INVx1 BUFx2 NAND2xp33 NOR2xp33 AND2x2 OR2x2 XOR2xp5 XNOR2xp5 AOI21xp33 OAI21xp33 NAND4xp25 NOR4xp25}
set spare_flop SDFHx1
set spare_clock_gate ICGx1
set spare_ties {TIELOx1 TIEHIx1}
set spare_grid {7 3}
set spare_clusters 25
set spare_dense {
  core_registers      {3 {^u_ctl_core\.}}
  memory_registers    {3 {^u_ctl_mem\.}}
  scheduler           {3 {^u_bsc\.}}
  traffic_counters    {3 {^u_mtg\.(writes|errors_b|u_read_data\.(reads|errors))}}
}
set spare_clock_gate_regions {core_registers memory_registers}
set spare_pin_room 12.0            ;# um from a macro's pin edge, where nine in ten of its hold buffers lie
set spare_north_room 20.0          ;# um below the north edge of the core, over the vector port's operand registers
set eco_buffer_cell BUFx2_ASAP7_75t_L
set eco_inverter_cell INVx1_ASAP7_75t_L
set eco_buffer_reach 25.0          ;# um from a net's nearest released pin to a new pin, beyond which a spare buffer drives it

# SCAN
set scan_chain_count 16
set scan_domains {clk_core clk_mem hclk}
set asynchronous_inputs {core_rst_n mem_rst_n}
set scan_band_height 5.4
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 32
set scan_enable_branches 8
set scan_out_gate AND2x2_ASAP7_75t_L

# REPAIR
set port_buffer BUFx2_ASAP7_75t_L
# At FF the RVT delay cells give 17 to 20% more delay for their area than the LVT ones (HB4xp67 38 against
# 32 ps at 0.72 fF), so an input port's 60 ps takes two cells instead of three.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set setup_margin 0
set hold_margin 5                  ;# ps, on estimated wires
set routed_hold_margin 9           ;# ps on extracted wires, which leaves sign-off about 7 ps at FF for timing at the chip level
# ps, under the 320 ps Liberty limit at SS: at FF, where slews are about half those at SS, in a session of that
# corner alone, and at SS where a hold stage times it beside FF
set routed_hold_slew_limit {fast 150 slow 300}
# The floor for setup at SS at 1.1 GHz is 30 ps, and hold repair may not take a path under it. Vt recovery and
# the routed setup repair aim 10 ps above it, for the difference between the flow's timing and sign-off's.
set setup_floor 30
set recovery_floor 40

# MACRO PATHS
# Each macro's worst slack at release 1.3.1 (make macro-paths on its routed database, run4): setup at SS at
# 1.1 GHz out of the macro and into it, then hold at FF out of it and into it. Release 1.4 keeps them as aims
# (flow/macro_guard.tcl): setup in the global route's repair, hold in the functional mode's routed hold repair.
# A histogram macro's worst paths out of it run back into it, its read-modify-write, so its setup is aimed at
# once, as a path into the macro, and the routed hold repair puts on the guards of paths into and out of the
# macros in passes of their own.
# The derivative's pattern macros take the lower aim of their two lanes' mainline macros for setup out of them
# and hold into them. Their write data comes from their own read data, a path that the mainline does not have,
# and the mainline's setup aim into them left 270 of its ends 44 ps short in the guarded repair. Hold out of
# them is not guarded: the mainline's 146 to 158 ps were a figure of its own layout, not a margin that the
# macros' typical view needs, and holding them took 139 delay cells on the derivative's hold registers.
set macro_path_aims {
  u_bsc.u_desc.u_ram                 {485.1 335.4 168.5 15.5}
  u_swl.u_hist_even.u_ram            {0 81.0 155.4 11.9}
  u_swl.u_hist_odd.u_ram             {0 85.8 156.1 25.7}
}
if {$level eq "nowra_dss"} {
  lappend macro_path_aims \
    u_oex.u_store.u_pat0.u_ram {337.4 126.4 145.6 12.5} \
    u_oex.u_store.u_pat1.u_ram {389.5 131.2 154.2 11.3} \
    u_oex.u_store.u_pat2.u_ram {424.4 149.2 160.6 11.9} \
    u_oex.u_store.u_pat3.u_ram {365.2 147.1 158.0 9.3}
} else {
  lappend macro_path_aims \
    u_oex.u_store.u_pat0.u_ram {337.4 0 0 11.3} \
    u_oex.u_store.u_pat1.u_ram {365.2 0 0 9.3}
}
# ps over the aim: for setup, the detailed routes and extraction that follow the global route; for hold, the
# repair's own rounds on extracted routes
set macro_guard_cushion {setup 10 hold 1}
set macro_setup_uncertainty 30      ;# ps, the constraints' setup uncertainty
set macro_hold_uncertainty 10       ;# ps, the constraints' hold uncertainty
set macro_late_derate 1.10          ;# the constraints' late derate of the macros
set macro_early_derate 0.90         ;# and their early derate
set macro_clock_to_output 218       ;# ps, the Liberty's clock-to-output of both macros at any load and slew

# ROUTING
set signal_layers M2-M7            ;# M1 carries the cell pins
set clock_layers M4-M7
set routing_adjustment 0.25
set route_gate 20                  ;# ps of setup or hold miss on the global routes that detailed routing accepts
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_R}

# CLOCK TREES
# Of the clock buffers, SLVT BUFx16f has nearly the smallest SS to FF delay ratio (1.56 against 1.69 for LVT
# BUFx12, at 30 ps and 30 fF), so its trees spread least across corners. BUFx24 (1.51) cost more hold cells.
set clock_buffer BUFx16f_ASAP7_75t_SL
set clock_wire_layer M5            ;# clock wires priced as M5 at 19 ohm/um, not the platform's 51
set report_clocks {clk_core clk_mem hclk}
set insertion_target 308           ;# ps at the typical corner on estimated wires, 7 to 13 ps over the routed tree
set insertion_trim_buffers [lmap size {2 3 4 5 6f 8 10 12} { string cat BUFx $size _ASAP7_75t_SL }]
set tree_skew_limit 30             ;# ps, the tree builder's own bound
set macro_clock_levels 1           ;# tree levels above the nearest register leaf that clock each macro
set leaf_slew_aim 50               ;# ps at the register clock pins, 10 ps inside the 60 ps limit at TT

# CLOCK LIMITS
# Insertion is judged at the typical corner, where the cluster's trees are quoted. The match at that corner is
# kept to 28 ps so that it stays within 40 ps at the slow one.
set insertion_window {280 350}     ;# ps
set insertion_corner typical
set insertion_match 28             ;# ps, clk_core to clk_mem at the typical corner
set insertion_match_all 40         ;# ps, at every corner
set skew_limit 80                  ;# ps per domain
set port_spread_limit 20           ;# ps from the mean at the typical corner
set port_spread_limit_all 30       ;# ps from the mean at every corner
