name,figure,value
mcw_plane,bench_capacity_cells,256
mcw_plane,bench_ingress_rate_pct,100
mcw_plane,bench_pick_to_beat_cycles,5
mcw_plane,bench_plane_rate_pct,50
mcw_plane,cell_area_um2,5277.7
mcw_plane,core_area_um2,23065.9
mcw_plane,die_area_um2,24396.7
mcw_plane,excepted_endpoints,0
mcw_plane,exceptions,1
mcw_plane,hold_slack_ns,0.007366
mcw_plane,period_ns,0.94
mcw_plane,power_mw,53.64
mcw_plane,setup_slack_ns,0.004757
mcw_plane,synth_cells,27427
mcw_plane,timed_endpoints,30256
mcw_plane,wire_length_um,294031
mcw_top,bench_capacity_cells,256
mcw_top,bench_ingress_rate_pct,100
mcw_top,bench_pick_to_beat_cycles,5
mcw_top,bench_plane_rate_pct,50
mcw_top,cell_area_um2,5674.99
mcw_top,core_area_um2,157027
mcw_top,die_area_um2,158744
mcw_top,excepted_endpoints,340
mcw_top,exceptions,9
mcw_top,hold_slack_ns,0.011564
mcw_top,max_delays_ns,18.94
mcw_top,period_ns,0.94
mcw_top,power_mw,256.567
mcw_top,setup_slack_ns,0.00506
mcw_top,synth_cells,18341
mcw_top,timed_endpoints,34368
mcw_top,wire_length_um,1.31356e+06
