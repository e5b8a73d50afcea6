name,figure,value
xbar_plane,bench_output_cells_per_kcycle,125
xbar_plane,bench_random_output_cells_per_kcycle,114.3
xbar_plane,cell_area_um2,5654.58
xbar_plane,core_area_um2,47117.8
xbar_plane,die_area_um2,80000
xbar_plane,excepted_endpoints,3296
xbar_plane,exceptions,14
xbar_plane,hold_slack_ns,0.014327
xbar_plane,max_delays_ns,6
xbar_plane,period_ns,1
xbar_plane,power_mw,137.234
xbar_plane,setup_slack_ns,0.036977
xbar_plane,synth_cells,22582
xbar_plane,timed_endpoints,31892
xbar_plane,wire_length_um,1.24767e+06
xbar_tile,bench_output_cells_per_kcycle,125
xbar_tile,bench_random_output_cells_per_kcycle,114.3
xbar_tile,cell_area_um2,1449.32
xbar_tile,core_area_um2,2374.29
xbar_tile,die_area_um2,2629.21
xbar_tile,excepted_endpoints,0
xbar_tile,exceptions,2
xbar_tile,hold_slack_ns,0.007152
xbar_tile,period_ns,1
xbar_tile,power_mw,3.78082
xbar_tile,setup_slack_ns,0.124578
xbar_tile,synth_cells,4575
xbar_tile,timed_endpoints,11044
xbar_tile,wire_length_um,50511.7
