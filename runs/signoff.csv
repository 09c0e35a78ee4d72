name,figure,value
dae_tile,bench_cycles,3005
dae_tile,bench_edge_updates_avg_per_kcycle,3385
dae_tile,bench_edge_updates_bound_per_kcycle,3960
dae_tile,bench_edge_updates_per_kcycle,4000
dae_tile,bench_gather_issue_window_cycles,400
dae_tile,bench_gather_queue_stall_cycles,0
dae_tile,bench_gather_request_gap_max,5
dae_tile,bench_gathers_in_flight_max,25
dae_tile,bench_lone_tile_gathers_per_kcycle,1000
dae_tile,bench_virus_channel_use_pct,100
dae_tile,bench_virus_tile0_gathers_per_kcycle,1000
dae_tile,bench_virus_tile0_in_flight_min,24
dae_tile,bench_virus_window_end_ns,834
dae_tile,bench_virus_window_start_ns,129
dae_tile,bench_workload_slots_per_vertex_x100,512
dae_tile,bench_workload_window_end_ns,1051
dae_tile,bench_workload_window_start_ns,135
dae_tile,cell_area_um2,3887.39
dae_tile,core_area_um2,6215.75
dae_tile,die_area_um2,6561
dae_tile,excepted_endpoints,0
dae_tile,exceptions,2
dae_tile,hold_slack_ns,0.006787
dae_tile,period_ns,0.909
dae_tile,power_mw,5.24149
dae_tile,setup_slack_ns,0.040591
dae_tile,synth_cells,19839
dae_tile,timed_endpoints,31515
dae_tile,wire_length_um,161720
graph_cluster,bench_cycles,3005
graph_cluster,bench_edge_updates_avg_per_kcycle,3385
graph_cluster,bench_edge_updates_bound_per_kcycle,3960
graph_cluster,bench_edge_updates_per_kcycle,4000
graph_cluster,bench_gather_issue_window_cycles,400
graph_cluster,bench_gather_queue_stall_cycles,0
graph_cluster,bench_gather_request_gap_max,5
graph_cluster,bench_gathers_in_flight_max,25
graph_cluster,bench_lone_tile_gathers_per_kcycle,1000
graph_cluster,bench_virus_channel_use_pct,100
graph_cluster,bench_virus_tile0_gathers_per_kcycle,1000
graph_cluster,bench_virus_tile0_in_flight_min,24
graph_cluster,bench_virus_window_end_ns,834
graph_cluster,bench_virus_window_start_ns,129
graph_cluster,bench_workload_slots_per_vertex_x100,512
graph_cluster,bench_workload_window_end_ns,1051
graph_cluster,bench_workload_window_start_ns,135
graph_cluster,cell_area_um2,3998.32
graph_cluster,core_area_um2,16877.5
graph_cluster,die_area_um2,74947.6
graph_cluster,excepted_endpoints,68
graph_cluster,exceptions,10
graph_cluster,hold_slack_ns,0.010485
graph_cluster,max_delays_ns,11.709
graph_cluster,period_ns,0.909
graph_cluster,power_mw,59.7051
graph_cluster,setup_slack_ns,0.021211
graph_cluster,synth_cells,11837
graph_cluster,timed_endpoints,39581
graph_cluster,wire_length_um,540609
