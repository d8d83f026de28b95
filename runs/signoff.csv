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
bd_top,cell_area_um2,859193
bd_top,core_area_um2,6.97415e+06
bd_top,die_area_um2,7.09254e+06
bd_top,excepted_endpoints,3134
bd_top,exceptions,15
bd_top,hold_slack_ns,0.062145
bd_top,max_delays_ns,7.23379
bd_top,period_ns,7.23379
bd_top,power_mw,173.341
bd_top,setup_slack_ns,0.009766
bd_top,synth_cells,30389
bd_top,timed_endpoints,29422
bd_top,wire_length_um,4.82445e+06
