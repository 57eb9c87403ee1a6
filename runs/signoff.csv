name,figure,value
mcw_plane,bench_capacity_cells,256
mcw_plane,bench_ingress_rate_pct,100
mcw_plane,bench_pick_to_beat_cycles,5
mcw_plane,bench_plane_rate_pct,50
mcw_plane,cell_area_um2,5236.96
mcw_plane,core_area_um2,23066
mcw_plane,die_area_um2,24396.9
mcw_plane,excepted_endpoints,0
mcw_plane,exceptions,1
mcw_plane,hold_slack_ns,0.007703
mcw_plane,period_ns,0.94
mcw_plane,power_mw,53.6642
mcw_plane,setup_slack_ns,0.005913
mcw_plane,synth_cells,27151
mcw_plane,timed_endpoints,30236
mcw_plane,wire_length_um,290912
mcw_top,bench_capacity_cells,256
mcw_top,bench_ingress_rate_pct,100
mcw_top,bench_pick_to_beat_cycles,5
mcw_top,bench_plane_rate_pct,50
mcw_top,cell_area_um2,5343.57
mcw_top,core_area_um2,157019
mcw_top,die_area_um2,158736
mcw_top,excepted_endpoints,340
mcw_top,exceptions,9
mcw_top,hold_slack_ns,0.008437
mcw_top,max_delays_ns,18.94
mcw_top,period_ns,0.94
mcw_top,power_mw,255.283
mcw_top,setup_slack_ns,0.032037
mcw_top,synth_cells,18409
mcw_top,timed_endpoints,34368
mcw_top,wire_length_um,1.26448e+06
