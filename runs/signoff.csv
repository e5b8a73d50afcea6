name,figure,value
xbar_plane,bench_output_cells_per_kcycle,125
xbar_plane,bench_random_output_cells_per_kcycle,114.3
xbar_plane,cell_area_um2,4576.72
xbar_plane,core_area_um2,47117.8
xbar_plane,die_area_um2,80000
xbar_plane,excepted_endpoints,3296
xbar_plane,exceptions,14
xbar_plane,hold_slack_ns,0.004247
xbar_plane,max_delays_ns,6
xbar_plane,period_ns,1
xbar_plane,power_mw,131.536
xbar_plane,setup_slack_ns,0.023652
xbar_plane,synth_cells,22582
xbar_plane,timed_endpoints,31892
xbar_plane,wire_length_um,1.23776e+06
xbar_plane_eco,bench_output_cells_per_kcycle,125
xbar_plane_eco,bench_random_output_cells_per_kcycle,114.3
xbar_plane_eco,cell_area_um2,4667.1
xbar_plane_eco,core_area_um2,47117.8
xbar_plane_eco,die_area_um2,80000
xbar_plane_eco,excepted_endpoints,5809
xbar_plane_eco,exceptions,14
xbar_plane_eco,hold_slack_ns,0.002569
xbar_plane_eco,max_delays_ns,16
xbar_plane_eco,period_ns,1
xbar_plane_eco,power_mw,131.683
xbar_plane_eco,setup_slack_ns,0.022541
xbar_plane_eco,synth_cells,22767
xbar_plane_eco,timed_endpoints,37130
xbar_plane_eco,wire_length_um,1.26885e+06
xbar_plane_si,bench_output_cells_per_kcycle,125
xbar_plane_si,bench_random_output_cells_per_kcycle,114.3
xbar_plane_si,cell_area_um2,4773.77
xbar_plane_si,core_area_um2,47117.8
xbar_plane_si,die_area_um2,80000
xbar_plane_si,excepted_endpoints,5809
xbar_plane_si,exceptions,14
xbar_plane_si,hold_slack_ns,0.00551
xbar_plane_si,max_delays_ns,16
xbar_plane_si,period_ns,1
xbar_plane_si,power_mw,133.949
xbar_plane_si,setup_slack_ns,0.000122
xbar_plane_si,synth_cells,22767
xbar_plane_si,timed_endpoints,37130
xbar_plane_si,wire_length_um,1.26676e+06
xbar_tile,bench_output_cells_per_kcycle,125
xbar_tile,bench_random_output_cells_per_kcycle,114.3
xbar_tile,cell_area_um2,1380.14
xbar_tile,core_area_um2,2374.29
xbar_tile,die_area_um2,2629.21
xbar_tile,excepted_endpoints,0
xbar_tile,exceptions,1
xbar_tile,hold_slack_ns,0.001944
xbar_tile,period_ns,1
xbar_tile,power_mw,3.76643
xbar_tile,setup_slack_ns,0.122493
xbar_tile,synth_cells,4575
xbar_tile,timed_endpoints,13785
xbar_tile,wire_length_um,49928.4
xbar_tile_si,bench_output_cells_per_kcycle,125
xbar_tile_si,bench_random_output_cells_per_kcycle,114.3
xbar_tile_si,cell_area_um2,1380.49
xbar_tile_si,core_area_um2,2374.29
xbar_tile_si,die_area_um2,2629.21
xbar_tile_si,excepted_endpoints,0
xbar_tile_si,exceptions,1
xbar_tile_si,hold_slack_ns,0.001943
xbar_tile_si,period_ns,1
xbar_tile_si,power_mw,3.76644
xbar_tile_si,setup_slack_ns,0.122493
xbar_tile_si,synth_cells,4575
xbar_tile_si,timed_endpoints,13785
xbar_tile_si,wire_length_um,49932.7
