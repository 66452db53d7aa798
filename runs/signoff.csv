name,figure,value
carronade_ta,bench_gather_rate_pct,100
carronade_ta,bench_issue_latency_cycles,6
carronade_ta,bench_workload_end_ns,3922.2
carronade_ta,bench_workload_start_ns,409.7
carronade_ta,synth_cells,57282
