name,figure,value
carronade_ta,bench_gather_rate_pct,100
carronade_ta,bench_issue_latency_cycles,6
carronade_ta,bench_workload_end_ns,3922.2
carronade_ta,bench_workload_start_ns,409.7
carronade_ta,cell_area_um2,10391.2
carronade_ta,core_area_um2,56687
carronade_ta,die_area_um2,59234.5
carronade_ta,die_aspect,1.5
carronade_ta,excepted_endpoints,4
carronade_ta,exceptions,5
carronade_ta,hold_slack_ns,0.003085
carronade_ta,max_delays_ns,0.625
carronade_ta,period_ns,1.25
carronade_ta,power_mw,102.854
carronade_ta,setup_slack_ns,0.000683
carronade_ta,synth_cells,56916
carronade_ta,timed_endpoints,45846
carronade_ta,wire_length_um,1.67959e+06
