name,figure,value
tile_column,bench_all_busy_groups_per_cycle_x1000,2006
tile_column,bench_ctu_port_cycles,32
tile_column,bench_cycles,5685
tile_column,bench_edge_groups_per_cycle_x1000,426
tile_column,cell_area_um2,6401.04
tile_column,core_area_um2,35807.6
tile_column,die_area_um2,35872
tile_column,excepted_endpoints,0
tile_column,exceptions,1
tile_column,hold_slack_ns,0.007928
tile_column,period_ns,0.943
tile_column,power_mw,66.6298
tile_column,setup_slack_ns,0.031174
tile_column,synth_cells,28873
tile_column,timed_endpoints,56790
tile_column,wire_length_um,621548
