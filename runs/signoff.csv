name,figure,value
xbar_plane,bench_output_cells_per_kcycle,125
xbar_plane,cell_area_um2,5698.91
xbar_plane,core_area_um2,77998.5
xbar_plane,die_area_um2,80000
xbar_plane,excepted_endpoints,3296
xbar_plane,exceptions,14
xbar_plane,hold_slack_ns,0.011842
xbar_plane,max_delays_ns,6
xbar_plane,period_ns,1
xbar_plane,power_mw,141.177
xbar_plane,setup_slack_ns,0.058207
xbar_plane,synth_cells,22165
xbar_plane,timed_endpoints,32148
xbar_plane,wire_length_um,1.17157e+06
xbar_tile,bench_output_cells_per_kcycle,125
xbar_tile,cell_area_um2,2534.88
xbar_tile,core_area_um2,4123.3
xbar_tile,die_area_um2,4432.32
xbar_tile,excepted_endpoints,0
xbar_tile,exceptions,2
xbar_tile,hold_slack_ns,0.007085
xbar_tile,period_ns,1
xbar_tile,power_mw,4.2312
xbar_tile,setup_slack_ns,0.089742
xbar_tile,synth_cells,7726
xbar_tile,timed_endpoints,19412
xbar_tile,wire_length_um,90541.6
