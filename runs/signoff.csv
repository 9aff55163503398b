name,figure,value
grazer,bench_events_per_kcycle,903
grazer,bench_events_per_kcycle_without_reads,903
grazer,bench_wakeup_cycles,5
grazer,bench_workload_end_ns,14416
grazer,bench_workload_start_ns,8962
grazer,cell_area_um2,16073.7
grazer,core_area_um2,78583.6
grazer,die_area_um2,78583.6
grazer,excepted_endpoints,584
grazer,exceptions,8
grazer,hold_slack_ns,0.0091
grazer,max_delays_ns,0.909
grazer,period_ns,0.909
grazer,power_mw,120.118
grazer,setup_slack_ns,0.009569
grazer,synth_cells,70266
grazer,timed_endpoints,174056
grazer,wire_length_um,1.20188e+06
grazer-eco1,bench_events_per_kcycle,903
grazer-eco1,bench_events_per_kcycle_without_reads,903
grazer-eco1,bench_wakeup_cycles,5
grazer-eco1,bench_workload_end_ns,14416
grazer-eco1,bench_workload_start_ns,8962
grazer-eco1,cell_area_um2,15890
grazer-eco1,core_area_um2,78583.6
grazer-eco1,die_area_um2,78583.6
grazer-eco1,excepted_endpoints,584
grazer-eco1,exceptions,8
grazer-eco1,hold_slack_ns,0.005534
grazer-eco1,max_delays_ns,0.909
grazer-eco1,period_ns,0.909
grazer-eco1,power_mw,117.92
grazer-eco1,setup_slack_ns,0.013211
grazer-eco1,synth_cells,70311
grazer-eco1,timed_endpoints,176696
grazer-eco1,wire_length_um,1.20654e+06
grazer-eco2,bench_events_per_kcycle,903
grazer-eco2,bench_events_per_kcycle_without_reads,903
grazer-eco2,bench_wakeup_cycles,5
grazer-eco2,bench_workload_end_ns,14416
grazer-eco2,bench_workload_start_ns,8962
grazer-eco2,cell_area_um2,15890.5
grazer-eco2,core_area_um2,78583.6
grazer-eco2,die_area_um2,78583.6
grazer-eco2,excepted_endpoints,584
grazer-eco2,exceptions,8
grazer-eco2,hold_slack_ns,0.005535
grazer-eco2,max_delays_ns,0.909
grazer-eco2,period_ns,0.909
grazer-eco2,power_mw,117.922
grazer-eco2,setup_slack_ns,0.013211
grazer-eco2,synth_cells,71098
grazer-eco2,timed_endpoints,176706
grazer-eco2,wire_length_um,1.20655e+06
