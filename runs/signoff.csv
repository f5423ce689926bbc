name,figure,value
nowra_dss,bench_axi_read_beats_per_cycle,1
nowra_dss,bench_axi_write_beats_per_cycle,1
nowra_dss,bench_droop_to_gate_cycles,8
nowra_dss,bench_hist_updates_per_cycle,1
nowra_dss,bench_issue_pairs_per_cycle,1
nowra_dss,bench_workload_end_ns,17452
nowra_dss,bench_workload_start_ns,13393
nowra_dss,cell_area_um2,6330.99
nowra_dss,core_area_um2,27460
nowra_dss,die_area_um2,29002
nowra_dss,excepted_endpoints,334
nowra_dss,exceptions,18
nowra_dss,hold_slack_ns,0.007178
nowra_dss,max_delays_ns,8
nowra_dss,period_ns,1
nowra_dss,power_mw,42.789
nowra_dss,setup_slack_ns,0.053729
nowra_dss,synth_cells,33608
nowra_dss,timed_endpoints,38888
nowra_dss,wire_length_um,380063
