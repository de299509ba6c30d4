name,figure,value
tgen,bench_grant_latency_cycles,8
tgen,bench_long_flow_cycles_per_data_packet,3.038
tgen,bench_long_flow_tx_cycles_per_descriptor,2
tgen,bench_max_grant_latency_cycles,8
tgen,bench_rx_cycles_per_descriptor,2
tgen,bench_tx_cycles_per_descriptor,2
tgen,bench_workload_end_ns,17110.8
tgen,bench_workload_start_ns,5350.8
tgen,cell_area_um2,7688.7
tgen,core_area_um2,38392.3
tgen,die_area_um2,40139.1
tgen,excepted_endpoints,356
tgen,exceptions,18
tgen,hold_slack_ns,0.003481
tgen,max_delays_ns,1.176
tgen,period_ns,1.176
tgen,power_mw,83.4662
tgen,setup_slack_ns,0.028894
tgen,synth_cells,50722
tgen,timed_endpoints,35654
tgen,wire_length_um,427141
tgen_eco,bench_grant_latency_cycles,8
tgen_eco,bench_long_flow_cycles_per_data_packet,3.022
tgen_eco,bench_long_flow_tx_cycles_per_descriptor,2
tgen_eco,bench_max_grant_latency_cycles,8
tgen_eco,bench_open_latency_cycles,17
tgen_eco,bench_rx_cycles_per_descriptor,2
tgen_eco,bench_tx_cycles_per_descriptor,2
tgen_eco,bench_workload_end_ns,16860.3
tgen_eco,bench_workload_start_ns,5100.3
tgen_eco,cell_area_um2,7556.2
tgen_eco,core_area_um2,38392.3
tgen_eco,die_area_um2,40139.1
tgen_eco,excepted_endpoints,356
tgen_eco,exceptions,18
tgen_eco,hold_slack_ns,0.000601
tgen_eco,max_delays_ns,1.176
tgen_eco,period_ns,1.176
tgen_eco,power_mw,84.0691
tgen_eco,setup_slack_ns,0.006277
tgen_eco,synth_cells,49971
tgen_eco,timed_endpoints,35760
tgen_eco,wire_length_um,432442
tgen_fast,bench_grant_latency_cycles,8
tgen_fast,bench_long_flow_cycles_per_data_packet,3.021
tgen_fast,bench_long_flow_tx_cycles_per_descriptor,2
tgen_fast,bench_max_grant_latency_cycles,8
tgen_fast,bench_open_latency_cycles,17
tgen_fast,bench_rx_cycles_per_descriptor,2
tgen_fast,bench_tx_cycles_per_descriptor,2
tgen_fast,bench_workload_end_ns,14487
tgen_fast,bench_workload_start_ns,4487
tgen_fast,cell_area_um2,7844.35
tgen_fast,core_area_um2,38392.3
tgen_fast,die_area_um2,40139.1
tgen_fast,excepted_endpoints,356
tgen_fast,exceptions,18
tgen_fast,hold_slack_ns,0.005236
tgen_fast,max_delays_ns,1
tgen_fast,period_ns,1
tgen_fast,power_mw,98.6713
tgen_fast,setup_slack_ns,0.005827
tgen_fast,synth_cells,50765
tgen_fast,timed_endpoints,36294
tgen_fast,wire_length_um,432662
tgen_meco,bench_grant_latency_cycles,8
tgen_meco,bench_long_flow_cycles_per_data_packet,3.022
tgen_meco,bench_long_flow_tx_cycles_per_descriptor,2
tgen_meco,bench_max_grant_latency_cycles,8
tgen_meco,bench_open_latency_cycles,17
tgen_meco,bench_rx_cycles_per_descriptor,2
tgen_meco,bench_tx_cycles_per_descriptor,2
tgen_meco,bench_workload_end_ns,16860.3
tgen_meco,bench_workload_start_ns,5100.3
tgen_meco,cell_area_um2,7556.2
tgen_meco,core_area_um2,38392.3
tgen_meco,die_area_um2,40139.1
tgen_meco,excepted_endpoints,356
tgen_meco,exceptions,18
tgen_meco,hold_slack_ns,0.0006
tgen_meco,max_delays_ns,1.176
tgen_meco,period_ns,1.176
tgen_meco,power_mw,84.0692
tgen_meco,setup_slack_ns,0.006278
tgen_meco,synth_cells,49559
tgen_meco,timed_endpoints,35762
tgen_meco,wire_length_um,432631
