name,figure,value
abakan_fme,bench_cycles_per_mb,455
abakan_fme,bench_hq_turnaround_cycles,18
abakan_fme,bench_row_cycles,55515
abakan_fme,bench_virus_half_end_ns,25542
abakan_fme,bench_virus_half_start_ns,24462
abakan_fme,bench_virus_quarter_end_ns,26802
abakan_fme,bench_virus_quarter_start_ns,26022
abakan_fme,cell_area_um2,1.21013e+06
abakan_fme,core_area_um2,3.37546e+06
abakan_fme,die_area_um2,3.54433e+06
abakan_fme,excepted_endpoints,326
abakan_fme,exceptions,13
abakan_fme,hold_slack_ns,0.098225
abakan_fme,max_delays_ns,27.29
abakan_fme,period_ns,7.29
abakan_fme,power_mw,120.985
abakan_fme,setup_slack_ns,0.893444
abakan_fme,synth_cells,56479
abakan_fme,timed_endpoints,58700
abakan_fme,wire_length_um,4.10691e+06
abakan_fme_eco,bench_cycles_per_mb,455
abakan_fme_eco,bench_hq_turnaround_cycles,18
abakan_fme_eco,bench_row_cycles,55515
abakan_fme_eco,bench_virus_half_end_ns,25542
abakan_fme_eco,bench_virus_half_start_ns,24462
abakan_fme_eco,bench_virus_quarter_end_ns,26802
abakan_fme_eco,bench_virus_quarter_start_ns,26022
abakan_fme_eco,cell_area_um2,1.21013e+06
abakan_fme_eco,core_area_um2,3.37546e+06
abakan_fme_eco,die_area_um2,3.54433e+06
abakan_fme_eco,excepted_endpoints,332
abakan_fme_eco,exceptions,13
abakan_fme_eco,hold_slack_ns,0.09705
abakan_fme_eco,max_delays_ns,27.29
abakan_fme_eco,period_ns,7.29
abakan_fme_eco,power_mw,120.983
abakan_fme_eco,setup_slack_ns,0.893226
abakan_fme_eco,synth_cells,56605
abakan_fme_eco,timed_endpoints,58710
abakan_fme_eco,wire_length_um,4.1221e+06
