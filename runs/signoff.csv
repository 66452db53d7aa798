name,figure,value
carronade_ta,bench_gather_rate_pct,100
carronade_ta,bench_issue_latency_cycles,6
carronade_ta,bench_workload_end_ns,3922.2
carronade_ta,bench_workload_start_ns,409.7
carronade_ta,cell_area_um2,10018.2
carronade_ta,core_area_um2,56687
carronade_ta,die_area_um2,59234.5
carronade_ta,die_aspect,1.5
carronade_ta,excepted_endpoints,4
carronade_ta,exceptions,6
carronade_ta,hold_slack_ns,0.002107
carronade_ta,max_delays_ns,0.625
carronade_ta,period_ns,1.25
carronade_ta,power_mw,100.922
carronade_ta,setup_slack_ns,0.007413
carronade_ta,synth_cells,57282
carronade_ta,timed_endpoints,38288
carronade_ta,wire_length_um,1.65161e+06
