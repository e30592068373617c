name,figure,value
line_store,bench_all_busy_groups_per_cycle_x1000,2006
line_store,bench_ctu_port_cycles,32
line_store,bench_cycles,5685
line_store,bench_edge_groups_per_cycle_x1000,426
line_store,cell_area_um2,3516.35
line_store,core_area_um2,198303
line_store,die_area_um2,198440
line_store,excepted_endpoints,11394
line_store,exceptions,7
line_store,hold_slack_ns,0.012067
line_store,max_delays_ns,10.943
line_store,period_ns,0.943
line_store,power_mw,308.363
line_store,setup_slack_ns,0.019557
line_store,synth_cells,11142
line_store,timed_endpoints,39219
line_store,wire_length_um,451174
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
