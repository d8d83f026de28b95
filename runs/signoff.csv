name,figure,value
bd_lane,cell_area_um2,494272
bd_lane,core_area_um2,912607
bd_lane,die_area_um2,933981
bd_lane,excepted_endpoints,0
bd_lane,exceptions,3
bd_lane,hold_slack_ns,0.093127
bd_lane,period_ns,7.23379
bd_lane,power_mw,36.1
bd_lane,setup_slack_ns,0.292403
bd_lane,synth_cells,22256
bd_lane,timed_endpoints,15941
bd_lane,wire_length_um,1.29029e+06
bd_top,bench_boundary_cycles,11716
bd_top,cell_area_um2,858382
bd_top,core_area_um2,7.85878e+06
bd_top,die_area_um2,7.98442e+06
bd_top,excepted_endpoints,3362
bd_top,exceptions,15
bd_top,hold_slack_ns,0.05141
bd_top,max_delays_ns,7.23379
bd_top,period_ns,7.23379
bd_top,power_mw,245.569
bd_top,setup_slack_ns,0.182235
bd_top,synth_cells,41047
bd_top,timed_endpoints,29289
bd_top,wire_length_um,4.84827e+06
