name,figure,value
sagaing_cabac,bench_bins_per_cycle,1.3384
sagaing_cabac,bench_cycles,165756
sagaing_cabac,bench_workload_end_ns,196179
sagaing_cabac,bench_workload_start_ns,1249.5
sagaing_cabac,cell_area_um2,8221.72
sagaing_cabac,core_area_um2,19046.8
sagaing_cabac,die_area_um2,19046.8
sagaing_cabac,excepted_endpoints,3712
sagaing_cabac,exceptions,10
sagaing_cabac,hold_slack_ns,0.009008
sagaing_cabac,max_delays_ns,1.17647
sagaing_cabac,period_ns,1.17647
sagaing_cabac,power_mw,36.5466
sagaing_cabac,setup_slack_ns,0.024143
sagaing_cabac,synth_cells,51155
sagaing_cabac,timed_endpoints,39804
sagaing_cabac,wire_length_um,310069
sagaing_cabac_950,bench_bins_per_cycle,1.3384
sagaing_cabac_950,bench_cycles,165756
sagaing_cabac_950,bench_workload_end_ns,196179
sagaing_cabac_950,bench_workload_start_ns,1249.5
sagaing_cabac_950,cell_area_um2,8233.94
sagaing_cabac_950,core_area_um2,19046.8
sagaing_cabac_950,die_area_um2,19046.8
sagaing_cabac_950,excepted_endpoints,3712
sagaing_cabac_950,exceptions,10
sagaing_cabac_950,hold_slack_ns,0.009063
sagaing_cabac_950,max_delays_ns,1.05263
sagaing_cabac_950,period_ns,1.05263
sagaing_cabac_950,power_mw,40.9937
sagaing_cabac_950,setup_slack_ns,0.004804
sagaing_cabac_950,synth_cells,50870
sagaing_cabac_950,timed_endpoints,39804
sagaing_cabac_950,wire_length_um,309845
sagaing_cabac_950_spares,bench_bins_per_cycle,1.3384
sagaing_cabac_950_spares,bench_cycles,165756
sagaing_cabac_950_spares,bench_workload_end_ns,196179
sagaing_cabac_950_spares,bench_workload_start_ns,1249.5
sagaing_cabac_950_spares,cell_area_um2,8386.27
sagaing_cabac_950_spares,core_area_um2,19046.8
sagaing_cabac_950_spares,die_area_um2,19046.8
sagaing_cabac_950_spares,excepted_endpoints,3712
sagaing_cabac_950_spares,exceptions,10
sagaing_cabac_950_spares,hold_slack_ns,0.009063
sagaing_cabac_950_spares,max_delays_ns,1.05263
sagaing_cabac_950_spares,period_ns,1.05263
sagaing_cabac_950_spares,power_mw,40.996
sagaing_cabac_950_spares,setup_slack_ns,0.004739
sagaing_cabac_950_spares,synth_cells,50870
sagaing_cabac_950_spares,timed_endpoints,39804
sagaing_cabac_950_spares,wire_length_um,310848
sagaing_cabac_spares,bench_bins_per_cycle,1.3384
sagaing_cabac_spares,bench_cycles,165756
sagaing_cabac_spares,bench_workload_end_ns,196179
sagaing_cabac_spares,bench_workload_start_ns,1249.5
sagaing_cabac_spares,cell_area_um2,8374.99
sagaing_cabac_spares,core_area_um2,19046.8
sagaing_cabac_spares,die_area_um2,19046.8
sagaing_cabac_spares,excepted_endpoints,3712
sagaing_cabac_spares,exceptions,10
sagaing_cabac_spares,hold_slack_ns,0.009009
sagaing_cabac_spares,max_delays_ns,1.17647
sagaing_cabac_spares,period_ns,1.17647
sagaing_cabac_spares,power_mw,36.5489
sagaing_cabac_spares,setup_slack_ns,0.024143
sagaing_cabac_spares,synth_cells,51155
sagaing_cabac_spares,timed_endpoints,39804
sagaing_cabac_spares,wire_length_um,311094
