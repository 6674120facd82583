name,figure,value
limonite_map,bench_cycles,3999
limonite_map,bench_latency_cycles,80
limonite_map,bench_symbols_per_kcycle,1000
limonite_map,bench_throughput_end_ns,2880.02
limonite_map,bench_throughput_start_ns,1704.02
limonite_map,bench_window,16
limonite_map,cell_area_um2,7488.42
limonite_map,core_area_um2,15969.2
limonite_map,die_area_um2,16552.8
limonite_map,excepted_endpoints,8
limonite_map,exceptions,4
limonite_map,hold_slack_ns,0.007288
limonite_map,latency_beyond_windows,16
limonite_map,period_ns,1.176
limonite_map,power_mw,59.8069
limonite_map,setup_slack_ns,0.045732
limonite_map,synth_cells,51906
limonite_map,timed_endpoints,23686
limonite_map,wire_length_um,295231
limonite_map-1.1,bench_cycles,3999
limonite_map-1.1,bench_latency_cycles,80
limonite_map-1.1,bench_symbols_per_kcycle,1000
limonite_map-1.1,bench_throughput_end_ns,2880.02
limonite_map-1.1,bench_throughput_start_ns,1704.02
limonite_map-1.1,bench_window,16
limonite_map-1.1,cell_area_um2,7506.5
limonite_map-1.1,core_area_um2,15969.2
limonite_map-1.1,die_area_um2,16552.8
limonite_map-1.1,excepted_endpoints,8
limonite_map-1.1,exceptions,4
limonite_map-1.1,hold_slack_ns,0.006831
limonite_map-1.1,latency_beyond_windows,16
limonite_map-1.1,period_ns,1.176
limonite_map-1.1,power_mw,59.8212
limonite_map-1.1,setup_slack_ns,0.048069
limonite_map-1.1,synth_cells,52091
limonite_map-1.1,timed_endpoints,23752
limonite_map-1.1,wire_length_um,296774
limonite_map_1ghz,bench_cycles,3999
limonite_map_1ghz,bench_latency_cycles,80
limonite_map_1ghz,bench_symbols_per_kcycle,1000
limonite_map_1ghz,bench_throughput_end_ns,2449
limonite_map_1ghz,bench_throughput_start_ns,1449
limonite_map_1ghz,bench_window,16
limonite_map_1ghz,cell_area_um2,7639.15
limonite_map_1ghz,core_area_um2,15969.2
limonite_map_1ghz,die_area_um2,16552.8
limonite_map_1ghz,excepted_endpoints,8
limonite_map_1ghz,exceptions,4
limonite_map_1ghz,hold_slack_ns,0.009317
limonite_map_1ghz,latency_beyond_windows,16
limonite_map_1ghz,period_ns,1
limonite_map_1ghz,power_mw,70.3955
limonite_map_1ghz,setup_slack_ns,0.023612
limonite_map_1ghz,synth_cells,52091
limonite_map_1ghz,timed_endpoints,23752
limonite_map_1ghz,wire_length_um,302128
