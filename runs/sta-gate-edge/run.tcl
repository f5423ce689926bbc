set lib_dir $::env(LIB_DIR)

# OpenROAD links only after the technology and cell LEFs are read
if {[info exists ::env(LEF_DIR)]} {
  read_lef $::env(LEF_DIR)/asap7_tech_1x_201209.lef
  read_lef $::env(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $::env(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
}

read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
read_verilog icg_rise.v
link_design icg_rise
read_sdc $::env(SDC)

# CLOCK EDGES
foreach pin {clock_gate/CLK clock_gate/GCLK gated_flop/CLK free_flop/CLK} {
  puts $pin
  report_arrival [get_pins $pin]
}

# HOLD ENDPOINTS
report_checks -path_delay min -group_path_count 10 -format end
