name,figure,value
carronade_ta,bench_gather_rate_pct,100
carronade_ta,bench_issue_latency_cycles,6
carronade_ta,bench_workload_end_ns,3922.2
carronade_ta,bench_workload_start_ns,409.7
carronade_ta,cell_area_um2,9887.51
carronade_ta,core_area_um2,56687
carronade_ta,die_area_um2,59234.5
carronade_ta,die_aspect,1.5
carronade_ta,excepted_endpoints,4
carronade_ta,exceptions,5
carronade_ta,hold_slack_ns,0.00244
carronade_ta,max_delays_ns,0.625
carronade_ta,period_ns,1.25
carronade_ta,power_mw,99.9751
carronade_ta,setup_slack_ns,-0.049879
carronade_ta,synth_cells,57523
carronade_ta,timed_endpoints,45846
carronade_ta,wire_length_um,1.5512e+06
