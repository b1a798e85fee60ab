name,figure,value
fse,bench_churn_throughput_permille,952.4
fse,bench_cycles,6364
fse,bench_latency_cycles,9
fse,bench_throughput_permille,941.7
fse,bench_workload_end_ns,5989
fse,bench_workload_start_ns,3725.8
fse,cell_area_um2,4597.07
fse,core_area_um2,21298.5
fse,die_area_um2,22604.8
fse,excepted_endpoints,4
fse,exceptions,7
fse,hold_slack_ns,0.011698
fse,max_delays_ns,0.943
fse,period_ns,0.943
fse,power_mw,37.9028
fse,setup_slack_ns,0.012821
fse,synth_cells,27570
fse,timed_endpoints,20637
fse,wire_length_um,229522
fse-clear,bench_churn_throughput_permille,952.4
fse-clear,bench_cycles,6364
fse-clear,bench_latency_cycles,9
fse-clear,bench_throughput_permille,941.7
fse-clear,bench_workload_end_ns,5989
fse-clear,bench_workload_start_ns,3725.8
fse-clear,cell_area_um2,4614.21
fse-clear,core_area_um2,21298.5
fse-clear,die_area_um2,22604.8
fse-clear,excepted_endpoints,4
fse-clear,exceptions,7
fse-clear,hold_slack_ns,0.011993
fse-clear,max_delays_ns,0.943
fse-clear,period_ns,0.943
fse-clear,power_mw,37.9199
fse-clear,setup_slack_ns,0.014956
fse-clear,synth_cells,27906
fse-clear,timed_endpoints,20649
fse-clear,wire_length_um,230123
fse-hash,bench_churn_throughput_permille,952.4
fse-hash,bench_cycles,6364
fse-hash,bench_latency_cycles,9
fse-hash,bench_service_flows,343
fse-hash,bench_throughput_permille,941.7
fse-hash,bench_workload_end_ns,5989
fse-hash,bench_workload_start_ns,3725.8
fse-hash,cell_area_um2,5056.1
fse-hash,core_area_um2,21298.5
fse-hash,die_area_um2,22604.8
fse-hash,excepted_endpoints,4
fse-hash,exceptions,8
fse-hash,hold_slack_ns,0.011287
fse-hash,max_delays_ns,0.943
fse-hash,period_ns,0.943
fse-hash,power_mw,38.3534
fse-hash,setup_slack_ns,0.011105
fse-hash,synth_cells,30101
fse-hash,timed_endpoints,35627
fse-hash,wire_length_um,250785
