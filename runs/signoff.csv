name,figure,value
pbd,bench_decode_vertices_per_cycle,1
pbd,bench_fetch_vertices_per_cycle,1
pbd,bench_hit_latency_cycles,5
pbd,cell_area_um2,14663.5
pbd,core_area_um2,57953.8
pbd,die_area_um2,60529.2
pbd,excepted_endpoints,552
pbd,exceptions,14
pbd,hold_slack_ns,0.008436
pbd,max_delays_ns,0.833
pbd,period_ns,0.833
pbd,power_mw,93.5004
pbd,setup_slack_ns,0.039748
pbd,synth_cells,69789
pbd,timed_endpoints,96796
pbd,wire_length_um,795798
pbd-l2_bubble,bench_decode_vertices_per_cycle,0.895
pbd-l2_bubble,bench_fetch_vertices_per_cycle,1
pbd-l2_bubble,bench_hit_latency_cycles,5
pbd-l2_bubble,cell_area_um2,14663.5
pbd-l2_bubble,core_area_um2,57953.8
pbd-l2_bubble,die_area_um2,60529.2
pbd-l2_bubble,excepted_endpoints,552
pbd-l2_bubble,exceptions,14
pbd-l2_bubble,hold_slack_ns,0.008436
pbd-l2_bubble,max_delays_ns,0.833
pbd-l2_bubble,period_ns,0.833
pbd-l2_bubble,power_mw,92.384
pbd-l2_bubble,setup_slack_ns,0.037925
pbd-l2_bubble,synth_cells,69835
pbd-l2_bubble,timed_endpoints,96804
pbd-l2_bubble,wire_length_um,796501
pbd_compact,bench_decode_vertices_per_cycle,1
pbd_compact,bench_fetch_vertices_per_cycle,1
pbd_compact,bench_hit_latency_cycles,5
pbd_compact,cell_area_um2,14660.5
pbd_compact,core_area_um2,48212
pbd_compact,die_area_um2,50563.4
pbd_compact,excepted_endpoints,552
pbd_compact,exceptions,14
pbd_compact,hold_slack_ns,0.007847
pbd_compact,max_delays_ns,0.833
pbd_compact,period_ns,0.833
pbd_compact,power_mw,93.6507
pbd_compact,setup_slack_ns,0.053031
pbd_compact,synth_cells,69789
pbd_compact,timed_endpoints,96796
pbd_compact,wire_length_um,805561
pbd_compact-l2_bubble,bench_decode_vertices_per_cycle,0.895
pbd_compact-l2_bubble,bench_fetch_vertices_per_cycle,1
pbd_compact-l2_bubble,bench_hit_latency_cycles,5
pbd_compact-l2_bubble,cell_area_um2,14660.5
pbd_compact-l2_bubble,core_area_um2,48212
pbd_compact-l2_bubble,die_area_um2,50563.4
pbd_compact-l2_bubble,excepted_endpoints,552
pbd_compact-l2_bubble,exceptions,14
pbd_compact-l2_bubble,hold_slack_ns,0.007847
pbd_compact-l2_bubble,max_delays_ns,0.833
pbd_compact-l2_bubble,period_ns,0.833
pbd_compact-l2_bubble,power_mw,92.5651
pbd_compact-l2_bubble,setup_slack_ns,0.036564
pbd_compact-l2_bubble,synth_cells,69835
pbd_compact-l2_bubble,timed_endpoints,96804
pbd_compact-l2_bubble,wire_length_um,806149
