name,figure,value
txs_stream,bench_cycles,4001
txs_stream,bench_ingress_beats_per_cycle,1
txs_stream,bench_window_end_ns,5953.8
txs_stream,bench_window_start_ns,1508.7
txs_stream,cell_area_um2,5061.75
txs_stream,core_area_um2,14164.8
txs_stream,die_area_um2,15437.1
txs_stream,excepted_endpoints,420
txs_stream,exceptions,22
txs_stream,hold_slack_ns,0.005047
txs_stream,max_delays_ns,11.111
txs_stream,period_ns,1.111
txs_stream,power_mw,28.9341
txs_stream,setup_slack_ns,0.044284
txs_stream,synth_cells,26955
txs_stream,timed_endpoints,31914
txs_stream,wire_length_um,211024
txs_top,bench_bulk_last_beat_to_egress_cycles,10
txs_top,bench_bulk_nine_beat_egress_beats_per_cycle,1
txs_top,bench_bulk_one_beat_egress_beats_per_cycle,1
txs_top,bench_bulk_one_beat_ingress_beats_per_cycle,1
txs_top,bench_credit_loop_egress_beats_per_cycle,1
txs_top,bench_egress_beats_per_cycle,1
txs_top,bench_full_rate_egress_beats_per_cycle,1
txs_top,bench_pool16_egress_beats_per_cycle,0.556
txs_top,bench_stream0_ingress_beats_per_cycle,1
txs_top,cell_area_um2,4543.14
txs_top,core_area_um2,116472
txs_top,die_area_um2,119439
txs_top,excepted_endpoints,460
txs_top,exceptions,22
txs_top,hold_slack_ns,0.005101
txs_top,max_delays_ns,11.111
txs_top,period_ns,1.111
txs_top,power_mw,145.011
txs_top,setup_slack_ns,0.110964
txs_top,synth_cells,21524
txs_top,timed_endpoints,25614
txs_top,wire_length_um,363106
txs_top_eco,bench_bulk_last_beat_to_egress_cycles,10
txs_top_eco,bench_bulk_nine_beat_egress_beats_per_cycle,1
txs_top_eco,bench_bulk_one_beat_egress_beats_per_cycle,1
txs_top_eco,bench_bulk_one_beat_ingress_beats_per_cycle,1
txs_top_eco,bench_credit_loop_egress_beats_per_cycle,1
txs_top_eco,bench_egress_beats_per_cycle,1
txs_top_eco,bench_full_rate_egress_beats_per_cycle,1
txs_top_eco,bench_pool16_egress_beats_per_cycle,0.556
txs_top_eco,bench_stream0_ingress_beats_per_cycle,1
txs_top_eco,cell_area_um2,4603.61
txs_top_eco,core_area_um2,116472
txs_top_eco,die_area_um2,119439
txs_top_eco,eco_cells_touched,683
txs_top_eco,excepted_endpoints,460
txs_top_eco,exceptions,22
txs_top_eco,hold_slack_ns,0.005101
txs_top_eco,max_delays_ns,11.111
txs_top_eco,period_ns,1.111
txs_top_eco,power_mw,145.355
txs_top_eco,setup_slack_ns,0.069614
txs_top_eco,synth_cells,21524
txs_top_eco,timed_endpoints,25614
txs_top_eco,wire_length_um,383621
