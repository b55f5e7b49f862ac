name,figure,value
rpo_lane,cell_area_um2,3899.89
rpo_lane,core_area_um2,9595.27
rpo_lane,die_area_um2,9786.56
rpo_lane,excepted_endpoints,0
rpo_lane,exceptions,4
rpo_lane,hold_slack_ns,0.006349
rpo_lane,period_ns,1.17647
rpo_lane,power_mw,22.1914
rpo_lane,setup_slack_ns,0.007073
rpo_lane,synth_cells,26557
rpo_lane,timed_endpoints,17594
rpo_lane,wire_length_um,144441
