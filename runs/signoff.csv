name,figure,value
rpo_lane,cell_area_um2,3893.01
rpo_lane,core_area_um2,9595.27
rpo_lane,die_area_um2,9786.56
rpo_lane,excepted_endpoints,0
rpo_lane,exceptions,4
rpo_lane,hold_slack_ns,0.002283
rpo_lane,period_ns,1.17647
rpo_lane,power_mw,22.1705
rpo_lane,setup_slack_ns,0.008756
rpo_lane,synth_cells,26557
rpo_lane,timed_endpoints,17594
rpo_lane,wire_length_um,144273
