name,figure,value
carronade_ta,bench_gather_rate_pct,100
carronade_ta,bench_issue_latency_cycles,6
carronade_ta,bench_workload_end_ns,3922.2
carronade_ta,bench_workload_start_ns,409.7
carronade_ta,cell_area_um2,10413.3
carronade_ta,core_area_um2,56687
carronade_ta,die_area_um2,58805.2
carronade_ta,excepted_endpoints,4
carronade_ta,exceptions,6
carronade_ta,hold_slack_ns,-0.014667
carronade_ta,max_delays_ns,0.625
carronade_ta,period_ns,1.25
carronade_ta,power_mw,102.366
carronade_ta,setup_slack_ns,-0.025233
carronade_ta,synth_cells,57282
carronade_ta,timed_endpoints,38270
carronade_ta,wire_length_um,1.75524e+06
