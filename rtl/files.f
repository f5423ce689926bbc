rtl/nowra_pkg.sv
rtl/cell_clock_gate.sv
rtl/cell_clock_mux.sv
rtl/cell_reset_sync.sv
rtl/cell_sync.sv
rtl/sram_256x128.sv
rtl/sram_256x64.sv
rtl/mfe_front_end.sv
rtl/phd_bin_array.sv
rtl/phd_max_tree.sv
rtl/phd_detector.sv
rtl/swl_logger.sv
rtl/bsc_counter.sv
rtl/bsc_scheduler.sv
rtl/oex_lane.sv
rtl/oex_expander.sv
rtl/mtg_address.sv
rtl/mtg_issue.sv
rtl/mtg_write_data.sv
rtl/mtg_read_data.sv
rtl/mtg_generator.sv
rtl/ctl_config_register.sv
rtl/ctl_bridge_source.sv
rtl/ctl_bridge_target.sv
rtl/ctl_ahb.sv
rtl/ctl_core_regs.sv
rtl/ctl_mem_regs.sv
rtl/nowra_dss.sv
