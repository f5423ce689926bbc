name,figure,value
nowra_dss,bench_axi_read_beats_per_cycle,1
nowra_dss,bench_axi_write_beats_per_cycle,1
nowra_dss,bench_droop_to_gate_cycles,8
nowra_dss,bench_hist_updates_per_cycle,1
nowra_dss,bench_issue_pairs_per_cycle,1
nowra_dss,bench_workload_end_ns,17432
nowra_dss,bench_workload_start_ns,13393
nowra_dss,cell_area_um2,7063.98
nowra_dss,core_area_um2,28481.7
nowra_dss,die_area_um2,30051.7
nowra_dss,excepted_endpoints,9779
nowra_dss,exceptions,19
nowra_dss,hold_slack_ns,0.007817
nowra_dss,max_delays_ns,8
nowra_dss,period_ns,1
nowra_dss,power_mw,42.6125
nowra_dss,setup_slack_ns,0.137517
nowra_dss,synth_cells,38687
nowra_dss,timed_endpoints,32449
nowra_dss,wire_length_um,421738
nowra_dss_1100,bench_axi_read_beats_per_cycle,1
nowra_dss_1100,bench_axi_write_beats_per_cycle,1
nowra_dss_1100,bench_droop_to_gate_cycles,8
nowra_dss_1100,bench_hist_updates_per_cycle,1
nowra_dss_1100,bench_issue_pairs_per_cycle,1
nowra_dss_1100,bench_workload_end_ns,15856.8
nowra_dss_1100,bench_workload_start_ns,12185.8
nowra_dss_1100,cell_area_um2,7063.98
nowra_dss_1100,core_area_um2,28481.7
nowra_dss_1100,die_area_um2,30051.7
nowra_dss_1100,excepted_endpoints,9779
nowra_dss_1100,exceptions,19
nowra_dss_1100,hold_slack_ns,0.007817
nowra_dss_1100,max_delays_ns,7.289
nowra_dss_1100,period_ns,0.909
nowra_dss_1100,power_mw,46.7441
nowra_dss_1100,setup_slack_ns,0.046517
nowra_dss_1100,synth_cells,38687
nowra_dss_1100,timed_endpoints,32449
nowra_dss_1100,wire_length_um,421738
nowra_dss_1100_eco2,bench_axi_read_beats_per_cycle,1
nowra_dss_1100_eco2,bench_axi_write_beats_per_cycle,1
nowra_dss_1100_eco2,bench_droop_to_gate_cycles,8
nowra_dss_1100_eco2,bench_hist_updates_per_cycle,1
nowra_dss_1100_eco2,bench_issue_pairs_per_cycle,1
nowra_dss_1100_eco2,bench_workload_end_ns,15856.8
nowra_dss_1100_eco2,bench_workload_start_ns,12185.8
nowra_dss_1100_eco2,cell_area_um2,7061.91
nowra_dss_1100_eco2,core_area_um2,28481.7
nowra_dss_1100_eco2,die_area_um2,30051.7
nowra_dss_1100_eco2,excepted_endpoints,9779
nowra_dss_1100_eco2,exceptions,19
nowra_dss_1100_eco2,hold_slack_ns,0.007567
nowra_dss_1100_eco2,max_delays_ns,7.289
nowra_dss_1100_eco2,period_ns,0.909
nowra_dss_1100_eco2,power_mw,46.5439
nowra_dss_1100_eco2,setup_slack_ns,0.050256
nowra_dss_1100_eco2,synth_cells,38687
nowra_dss_1100_eco2,timed_endpoints,32449
nowra_dss_1100_eco2,wire_length_um,459285
nowra_dss_eco1,bench_axi_read_beats_per_cycle,1
nowra_dss_eco1,bench_axi_write_beats_per_cycle,1
nowra_dss_eco1,bench_droop_to_gate_cycles,8
nowra_dss_eco1,bench_hist_updates_per_cycle,1
nowra_dss_eco1,bench_issue_pairs_per_cycle,1
nowra_dss_eco1,bench_workload_end_ns,17432
nowra_dss_eco1,bench_workload_start_ns,13393
nowra_dss_eco1,cell_area_um2,6773.63
nowra_dss_eco1,core_area_um2,28224.5
nowra_dss_eco1,die_area_um2,29787.5
nowra_dss_eco1,excepted_endpoints,9353
nowra_dss_eco1,exceptions,19
nowra_dss_eco1,hold_slack_ns,0.008471
nowra_dss_eco1,max_delays_ns,8
nowra_dss_eco1,period_ns,1
nowra_dss_eco1,power_mw,43.4206
nowra_dss_eco1,setup_slack_ns,0.070081
nowra_dss_eco1,synth_cells,37195
nowra_dss_eco1,timed_endpoints,31773
nowra_dss_eco1,wire_length_um,409119
nowra_dss_eco2,bench_axi_read_beats_per_cycle,1
nowra_dss_eco2,bench_axi_write_beats_per_cycle,1
nowra_dss_eco2,bench_droop_to_gate_cycles,8
nowra_dss_eco2,bench_hist_updates_per_cycle,1
nowra_dss_eco2,bench_issue_pairs_per_cycle,1
nowra_dss_eco2,bench_workload_end_ns,17432
nowra_dss_eco2,bench_workload_start_ns,13393
nowra_dss_eco2,cell_area_um2,7061.91
nowra_dss_eco2,core_area_um2,28481.7
nowra_dss_eco2,die_area_um2,30051.7
nowra_dss_eco2,excepted_endpoints,9779
nowra_dss_eco2,exceptions,19
nowra_dss_eco2,hold_slack_ns,0.007567
nowra_dss_eco2,max_delays_ns,8
nowra_dss_eco2,period_ns,1
nowra_dss_eco2,power_mw,42.4296
nowra_dss_eco2,setup_slack_ns,0.141256
nowra_dss_eco2,synth_cells,38687
nowra_dss_eco2,timed_endpoints,32449
nowra_dss_eco2,wire_length_um,459285
nowra_dss_w256,bench_axi_read_beats_per_cycle,1
nowra_dss_w256,bench_axi_write_beats_per_cycle,1
nowra_dss_w256,bench_droop_to_gate_cycles,8
nowra_dss_w256,bench_hist_updates_per_cycle,1
nowra_dss_w256,bench_issue_pairs_per_cycle,1
nowra_dss_w256,bench_workload_end_ns,17432
nowra_dss_w256,bench_workload_start_ns,13393
nowra_dss_w256,cell_area_um2,7137.36
nowra_dss_w256,core_area_um2,28481.7
nowra_dss_w256,die_area_um2,30051.7
nowra_dss_w256,excepted_endpoints,9780
nowra_dss_w256,exceptions,19
nowra_dss_w256,hold_slack_ns,0.003791
nowra_dss_w256,max_delays_ns,8
nowra_dss_w256,period_ns,1
nowra_dss_w256,power_mw,36.8009
nowra_dss_w256,setup_slack_ns,0.141794
nowra_dss_w256,synth_cells,39431
nowra_dss_w256,timed_endpoints,32412
nowra_dss_w256,wire_length_um,439985
nowra_dss_w256_1100,bench_axi_read_beats_per_cycle,1
nowra_dss_w256_1100,bench_axi_write_beats_per_cycle,1
nowra_dss_w256_1100,bench_droop_to_gate_cycles,8
nowra_dss_w256_1100,bench_hist_updates_per_cycle,1
nowra_dss_w256_1100,bench_issue_pairs_per_cycle,1
nowra_dss_w256_1100,bench_workload_end_ns,15856.8
nowra_dss_w256_1100,bench_workload_start_ns,12185.8
nowra_dss_w256_1100,cell_area_um2,7137.36
nowra_dss_w256_1100,core_area_um2,28481.7
nowra_dss_w256_1100,die_area_um2,30051.7
nowra_dss_w256_1100,excepted_endpoints,9780
nowra_dss_w256_1100,exceptions,19
nowra_dss_w256_1100,hold_slack_ns,0.003791
nowra_dss_w256_1100,max_delays_ns,7.289
nowra_dss_w256_1100,period_ns,0.909
nowra_dss_w256_1100,power_mw,40.3835
nowra_dss_w256_1100,setup_slack_ns,0.050794
nowra_dss_w256_1100,synth_cells,39431
nowra_dss_w256_1100,timed_endpoints,32412
nowra_dss_w256_1100,wire_length_um,439985
