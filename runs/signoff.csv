name,figure,value
cerise_rpo,bench_turnaround_cycles,50
cerise_rpo,bench_window_cycles,4145
cerise_rpo,cell_area_um2,2547.72
cerise_rpo,core_area_um2,97653.3
cerise_rpo,die_area_um2,98321.9
cerise_rpo,excepted_endpoints,1396
cerise_rpo,exceptions,13
cerise_rpo,hold_slack_ns,0.003025
cerise_rpo,max_delays_ns,1.17647
cerise_rpo,period_ns,1.17647
cerise_rpo,power_mw,179.393
cerise_rpo,setup_slack_ns,0.014669
cerise_rpo,synth_cells,12547
cerise_rpo,timed_endpoints,15268
cerise_rpo,wire_length_um,393334
rpo_lane,cell_area_um2,3899.89
rpo_lane,core_area_um2,9595.27
rpo_lane,die_area_um2,9786.56
rpo_lane,excepted_endpoints,0
rpo_lane,exceptions,3
rpo_lane,hold_slack_ns,0.006349
rpo_lane,period_ns,1.17647
rpo_lane,power_mw,22.1914
rpo_lane,setup_slack_ns,0.007073
rpo_lane,synth_cells,26557
rpo_lane,timed_endpoints,21713
rpo_lane,wire_length_um,144441
