name,figure,value
garwolin_vdi,bench_cycles_per_pattern,2048
garwolin_vdi,bench_result_latency_cycles,12
garwolin_vdi,bench_stream_end_ns,2.89022e+06
garwolin_vdi,bench_stream_start_ns,1.64135e+06
garwolin_vdi,cell_area_um2,563894
garwolin_vdi,core_area_um2,3.70355e+06
garwolin_vdi,die_area_um2,3.91216e+06
garwolin_vdi,excepted_endpoints,1329
garwolin_vdi,exceptions,14
garwolin_vdi,hold_slack_ns,0.025529
garwolin_vdi,max_delays_ns,9.5
garwolin_vdi,period_ns,9.523
garwolin_vdi,power_mw,38.203
garwolin_vdi,setup_slack_ns,1.47148
garwolin_vdi,synth_cells,29627
garwolin_vdi,timed_endpoints,16933
garwolin_vdi,wire_length_um,2.41367e+06
garwolin_vdi_125,bench_cycles_per_pattern,2048
garwolin_vdi_125,bench_result_latency_cycles,12
garwolin_vdi_125,bench_stream_end_ns,2.68962e+06
garwolin_vdi_125,bench_stream_start_ns,1.64059e+06
garwolin_vdi_125,cell_area_um2,562644
garwolin_vdi_125,core_area_um2,3.70355e+06
garwolin_vdi_125,die_area_um2,3.91216e+06
garwolin_vdi_125,excepted_endpoints,1371
garwolin_vdi_125,exceptions,14
garwolin_vdi_125,hold_slack_ns,0.033348
garwolin_vdi_125,max_delays_ns,8
garwolin_vdi_125,period_ns,8
garwolin_vdi_125,power_mw,42.2581
garwolin_vdi_125,setup_slack_ns,0.371341
garwolin_vdi_125,synth_cells,29676
garwolin_vdi_125,timed_endpoints,17001
garwolin_vdi_125,wire_length_um,2.38584e+06
garwolin_vdi_eco1,bench_cycles_per_pattern,2048
garwolin_vdi_eco1,bench_result_latency_cycles,12
garwolin_vdi_eco1,bench_stream_end_ns,2.89042e+06
garwolin_vdi_eco1,bench_stream_start_ns,1.64155e+06
garwolin_vdi_eco1,cell_area_um2,566412
garwolin_vdi_eco1,core_area_um2,3.70355e+06
garwolin_vdi_eco1,die_area_um2,3.91216e+06
garwolin_vdi_eco1,excepted_endpoints,1363
garwolin_vdi_eco1,exceptions,14
garwolin_vdi_eco1,hold_slack_ns,0.025492
garwolin_vdi_eco1,max_delays_ns,9.5
garwolin_vdi_eco1,period_ns,9.523
garwolin_vdi_eco1,power_mw,38.3122
garwolin_vdi_eco1,setup_slack_ns,1.4586
garwolin_vdi_eco1,synth_cells,29676
garwolin_vdi_eco1,timed_endpoints,16997
garwolin_vdi_eco1,wire_length_um,2.43156e+06
