name,figure,value
gcb_finder,bench_event_interval_cycles,608
gcb_finder,bench_gather_latency_cycles,6
gcb_finder,bench_mbist_cycles,15423
gcb_finder,bench_tile_edges_per_cycle,0.8424
gcb_finder,cell_area_um2,3463.22
gcb_finder,core_area_um2,7188.29
gcb_finder,die_area_um2,7356.72
gcb_finder,excepted_endpoints,3852
gcb_finder,exceptions,4
gcb_finder,hold_slack_ns,0.010196
gcb_finder,multicycles,3
gcb_finder,period_ns,0.9596
gcb_finder,power_mw,30.5562
gcb_finder,setup_slack_ns,0.038182
gcb_finder,synth_cells,20008
gcb_finder,timed_endpoints,29130
gcb_finder,wire_length_um,100991
gcb_tile,bench_event_interval_cycles,608
gcb_tile,bench_gather_latency_cycles,6
gcb_tile,bench_mbist_cycles,15423
gcb_tile,bench_tile_edges_per_cycle,0.8424
gcb_tile,cell_area_um2,3021.43
gcb_tile,core_area_um2,10172.9
gcb_tile,die_area_um2,10376.3
gcb_tile,excepted_endpoints,5420
gcb_tile,exceptions,4
gcb_tile,hold_slack_ns,0.008967
gcb_tile,multicycles,3
gcb_tile,period_ns,0.9596
gcb_tile,power_mw,84.6348
gcb_tile,setup_slack_ns,0.053955
gcb_tile,synth_cells,16902
gcb_tile,timed_endpoints,28149
gcb_tile,wire_length_um,168800
laredo_gcb,bench_event_interval_cycles,608
laredo_gcb,bench_gather_latency_cycles,6
laredo_gcb,bench_mbist_cycles,15423
laredo_gcb,bench_tile_edges_per_cycle,0.8424
laredo_gcb,cell_area_um2,3764.07
laredo_gcb,core_area_um2,69453.1
laredo_gcb,die_area_um2,71891.8
laredo_gcb,excepted_endpoints,312
laredo_gcb,exceptions,12
laredo_gcb,hold_slack_ns,0.007986
laredo_gcb,max_delays_ns,0.9596
laredo_gcb,period_ns,0.9596
laredo_gcb,power_mw,383.769
laredo_gcb,setup_slack_ns,0.011965
laredo_gcb,synth_cells,15705
laredo_gcb,timed_endpoints,33398
laredo_gcb,wire_length_um,461653
