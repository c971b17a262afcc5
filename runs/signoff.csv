name,figure,value
pfc_cluster,bench_contention_cycles_per_packet,4.612
pfc_cluster,bench_cycles,2225
pfc_cluster,bench_cycles_per_packet,2.47
pfc_cluster,bench_eight_class_cycles_per_packet,3.7
pfc_cluster,bench_engines,24
pfc_cluster,bench_load_latency_cycles,7
pfc_cluster,bench_rare_class_ingest_stall_cycles,0
pfc_cluster,bench_rare_class_wait_cycles,222
pfc_cluster,bench_spanning_load_latency_cycles,8
pfc_cluster,cell_area_um2,9331.01
pfc_cluster,core_area_um2,101288
pfc_cluster,die_area_um2,102852
pfc_cluster,engine_cycles_per_packet,59.28
pfc_cluster,excepted_endpoints,12
pfc_cluster,exceptions,13
pfc_cluster,hold_slack_ns,-0.034468
pfc_cluster,max_delays_ns,1.176
pfc_cluster,period_ns,1.176
pfc_cluster,power_mw,129.071
pfc_cluster,setup_slack_ns,-0.668662
pfc_cluster,synth_cells,49006
pfc_cluster,timed_endpoints,61157
pfc_cluster,wire_length_um,952272
pfc_tile,bench_contention_cycles_per_packet,4.612
pfc_tile,bench_cycles,2225
pfc_tile,bench_cycles_per_packet,2.47
pfc_tile,bench_eight_class_cycles_per_packet,3.7
pfc_tile,bench_engines,24
pfc_tile,bench_load_latency_cycles,7
pfc_tile,bench_rare_class_ingest_stall_cycles,0
pfc_tile,bench_rare_class_wait_cycles,222
pfc_tile,bench_spanning_load_latency_cycles,8
pfc_tile,cell_area_um2,4704.05
pfc_tile,core_area_um2,6928.42
pfc_tile,die_area_um2,7341.79
pfc_tile,excepted_endpoints,6
pfc_tile,exceptions,2
pfc_tile,hold_slack_ns,0.011422
pfc_tile,period_ns,1.176
pfc_tile,power_mw,5.36779
pfc_tile,setup_slack_ns,0.011089
pfc_tile,synth_cells,28357
pfc_tile,timed_endpoints,26856
pfc_tile,wire_length_um,172352
