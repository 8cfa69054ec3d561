name,figure,value
txs_stream,bench_cycles,4001
txs_stream,bench_ingress_beats_per_cycle,1
txs_stream,bench_window_end_ns,5953.8
txs_stream,bench_window_start_ns,1508.7
txs_stream,cell_area_um2,4933.62
txs_stream,core_area_um2,14164.8
txs_stream,die_area_um2,15437.1
txs_stream,excepted_endpoints,416
txs_stream,exceptions,22
txs_stream,hold_slack_ns,0.005434
txs_stream,max_delays_ns,11.111
txs_stream,period_ns,1.111
txs_stream,power_mw,28.774
txs_stream,setup_slack_ns,0.075556
txs_stream,synth_cells,26615
txs_stream,timed_endpoints,31804
txs_stream,wire_length_um,213942
