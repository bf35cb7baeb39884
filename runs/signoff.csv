name,figure,value
borax_tse,bench_doc_interval_cycles,16
borax_tse,bench_latency_cycles,51
borax_tse,bench_workload_end_ns,5414.7
borax_tse,bench_workload_start_ns,2590.4
borax_tse,cell_area_um2,11381
borax_tse,core_area_um2,84187.3
borax_tse,die_area_um2,85450.7
borax_tse,excepted_endpoints,95
borax_tse,exceptions,17
borax_tse,hold_slack_ns,0.005917
borax_tse,max_delays_ns,10.909
borax_tse,period_ns,0.909
borax_tse,power_mw,150.241
borax_tse,setup_slack_ns,0.003526
borax_tse,synth_cells,64845
borax_tse,timed_endpoints,72197
borax_tse,wire_length_um,1.02631e+06
borax_tse_eco1,bench_doc_interval_cycles,16
borax_tse_eco1,bench_latency_cycles,51
borax_tse_eco1,bench_workload_end_ns,5414.7
borax_tse_eco1,bench_workload_start_ns,2590.4
borax_tse_eco1,cell_area_um2,11434.7
borax_tse_eco1,core_area_um2,84187.3
borax_tse_eco1,die_area_um2,85450.7
borax_tse_eco1,excepted_endpoints,116
borax_tse_eco1,exceptions,19
borax_tse_eco1,hold_slack_ns,0.00497
borax_tse_eco1,max_delays_ns,10.909
borax_tse_eco1,period_ns,0.909
borax_tse_eco1,power_mw,149.949
borax_tse_eco1,setup_slack_ns,0.005713
borax_tse_eco1,synth_cells,63873
borax_tse_eco1,timed_endpoints,72183
borax_tse_eco1,wire_length_um,1.08018e+06
borax_tse_r12,bench_doc_interval_cycles,16
borax_tse_r12,bench_latency_cycles,51
borax_tse_r12,bench_workload_end_ns,5414.7
borax_tse_r12,bench_workload_start_ns,2590.4
borax_tse_r12,cell_area_um2,10730.9
borax_tse_r12,core_area_um2,84187.3
borax_tse_r12,die_area_um2,85450.7
borax_tse_r12,excepted_endpoints,116
borax_tse_r12,exceptions,19
borax_tse_r12,hold_slack_ns,0.008287
borax_tse_r12,max_delays_ns,10.909
borax_tse_r12,period_ns,0.909
borax_tse_r12,power_mw,140.931
borax_tse_r12,setup_slack_ns,0.011461
borax_tse_r12,synth_cells,52300
borax_tse_r12,timed_endpoints,72311
borax_tse_r12,wire_length_um,999312
