name,figure,value
capture_engine-base,bench_cycles,19779
capture_engine-base,bench_records_per_cycle,1
capture_engine-base,bench_trigger_latency_max,4
capture_engine-base,bench_trigger_latency_min,4
capture_engine-base,cell_area_um2,742692
capture_engine-base,core_area_um2,4.57229e+06
capture_engine-base,die_area_um2,4.67181e+06
capture_engine-base,excepted_endpoints,474
capture_engine-base,exceptions,15
capture_engine-base,hold_slack_ns,0.068695
capture_engine-base,max_delays_ns,4.35
capture_engine-base,period_ns,8.695
capture_engine-base,power_mw,27.0511
capture_engine-base,setup_slack_ns,2.11674
capture_engine-base,synth_cells,23272
capture_engine-base,timed_endpoints,35707
capture_engine-base,trigger_latency_spread,0
capture_engine-base,wire_length_um,4.27197e+06
capture_engine-eco,bench_cycles,19779
capture_engine-eco,bench_records_per_cycle,1
capture_engine-eco,bench_trigger_latency_max,4
capture_engine-eco,bench_trigger_latency_min,4
capture_engine-eco,cell_area_um2,744080
capture_engine-eco,core_area_um2,4.57229e+06
capture_engine-eco,die_area_um2,4.67181e+06
capture_engine-eco,excepted_endpoints,474
capture_engine-eco,exceptions,15
capture_engine-eco,hold_slack_ns,0.068887
capture_engine-eco,max_delays_ns,4.35
capture_engine-eco,period_ns,8.695
capture_engine-eco,power_mw,27.0861
capture_engine-eco,setup_slack_ns,2.11697
capture_engine-eco,synth_cells,23356
capture_engine-eco,timed_endpoints,35743
capture_engine-eco,trigger_latency_spread,0
capture_engine-eco,wire_length_um,4.30025e+06
capture_engine-polarity,bench_cycles,19779
capture_engine-polarity,bench_records_per_cycle,1
capture_engine-polarity,bench_trigger_latency_max,4
capture_engine-polarity,bench_trigger_latency_max_active_low,4
capture_engine-polarity,bench_trigger_latency_min,4
capture_engine-polarity,bench_trigger_latency_min_active_low,4
capture_engine-polarity,cell_area_um2,742692
capture_engine-polarity,core_area_um2,4.57229e+06
capture_engine-polarity,die_area_um2,4.67181e+06
capture_engine-polarity,excepted_endpoints,476
capture_engine-polarity,exceptions,15
capture_engine-polarity,hold_slack_ns,0.068695
capture_engine-polarity,max_delays_ns,4.35
capture_engine-polarity,period_ns,8.695
capture_engine-polarity,power_mw,27.0584
capture_engine-polarity,setup_slack_ns,0.43326
capture_engine-polarity,synth_cells,23299
capture_engine-polarity,timed_endpoints,35722
capture_engine-polarity,trigger_latency_spread,0
capture_engine-polarity,wire_length_um,4.28935e+06
capture_engine_deep,bench_cycles,37046
capture_engine_deep,bench_records_per_cycle,1
capture_engine_deep,bench_trigger_latency_max,4
capture_engine_deep,bench_trigger_latency_min,4
capture_engine_deep,cell_area_um2,754181
capture_engine_deep,core_area_um2,7.20101e+06
capture_engine_deep,die_area_um2,7.32579e+06
capture_engine_deep,excepted_endpoints,474
capture_engine_deep,exceptions,15
capture_engine_deep,hold_slack_ns,0.064161
capture_engine_deep,max_delays_ns,4.35
capture_engine_deep,period_ns,8.695
capture_engine_deep,power_mw,28.1165
capture_engine_deep,setup_slack_ns,1.06524
capture_engine_deep,synth_cells,23270
capture_engine_deep,timed_endpoints,35784
capture_engine_deep,trigger_latency_spread,0
capture_engine_deep,wire_length_um,5.04987e+06
capture_engine_fast,bench_cycles,23625
capture_engine_fast,bench_records_per_cycle,1
capture_engine_fast,bench_trigger_latency_max,4
capture_engine_fast,bench_trigger_latency_min,4
capture_engine_fast,cell_area_um2,742692
capture_engine_fast,core_area_um2,4.57229e+06
capture_engine_fast,die_area_um2,4.67181e+06
capture_engine_fast,excepted_endpoints,474
capture_engine_fast,exceptions,15
capture_engine_fast,hold_slack_ns,0.068695
capture_engine_fast,max_delays_ns,7.68
capture_engine_fast,period_ns,6.666
capture_engine_fast,power_mw,33.5211
capture_engine_fast,setup_slack_ns,0.148739
capture_engine_fast,synth_cells,23272
capture_engine_fast,timed_endpoints,35707
capture_engine_fast,trigger_latency_spread,0
capture_engine_fast,wire_length_um,4.27197e+06
