{
  "top": "nowra_dss",
  "files": [
    "rtl/nowra_pkg.sv",
    "rtl/bsc_counter.sv",
    "rtl/bsc_scheduler.sv",
    "rtl/cell_clock_gate.sv",
    "rtl/cell_clock_mux.sv",
    "rtl/cell_reset_sync.sv",
    "rtl/cell_sync.sv",
    "rtl/ctl_ahb.sv",
    "rtl/ctl_bridge_source.sv",
    "rtl/ctl_bridge_target.sv",
    "rtl/ctl_config_register.sv",
    "rtl/ctl_core_regs.sv",
    "rtl/ctl_mem_regs.sv",
    "rtl/mfe_front_end.sv",
    "rtl/mtg_address.sv",
    "rtl/mtg_generator.sv",
    "rtl/mtg_issue.sv",
    "rtl/mtg_read_data.sv",
    "rtl/mtg_write_data.sv",
    "rtl/nowra_dss.sv",
    "rtl/oex_expander.sv",
    "rtl/oex_lane.sv",
    "rtl/w256/oex_pattern_store.sv",
    "rtl/phd_bin_array.sv",
    "rtl/phd_detector.sv",
    "rtl/phd_max_tree.sv",
    "rtl/w256/sram_256x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/swl_logger.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_mem",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mem_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "nowra_dss_tb",
    "files": [
      "tb/nowra_bench_pkg.sv",
      "tb/ahb_master.sv",
      "tb/axi_slave_memory.sv",
      "tb/droop_scoreboard.sv",
      "tb/monitor_driver.sv",
      "tb/vector_sink.sv",
      "tb/nowra_dss_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_mem",
      "+test=reset_ahb",
      "+test=axi",
      "+test=ahb_rules",
      "+test=sweep",
      "+test=steer",
      "+test=trip",
      "+test=halving",
      "+test=mask"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nowra_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The Implementation of a 2-Core, Multi-Threaded Itanium Family Processor"
    ]
  }
}
