name,figure,value
abakan_fme,bench_cycles_per_mb,455
abakan_fme,bench_hq_turnaround_cycles,18
abakan_fme,bench_row_cycles,55515
abakan_fme,bench_virus_half_end_ns,25542
abakan_fme,bench_virus_half_start_ns,24462
abakan_fme,bench_virus_quarter_end_ns,26802
abakan_fme,bench_virus_quarter_start_ns,26022
abakan_fme,cell_area_um2,1.19507e+06
abakan_fme,core_area_um2,3.37546e+06
abakan_fme,die_area_um2,3.54433e+06
abakan_fme,excepted_endpoints,266
abakan_fme,exceptions,13
abakan_fme,hold_slack_ns,0.10368
abakan_fme,max_delays_ns,27.29
abakan_fme,period_ns,7.29
abakan_fme,power_mw,132.192
abakan_fme,setup_slack_ns,0.658209
abakan_fme,synth_cells,57860
abakan_fme,timed_endpoints,57028
abakan_fme,wire_length_um,4.09371e+06
