name,figure,value
capture_engine-base,bench_cycles,19742
capture_engine-base,bench_records_per_cycle,1
capture_engine-base,bench_trigger_latency_max,4
capture_engine-base,bench_trigger_latency_min,4
capture_engine-base,cell_area_um2,682296
capture_engine-base,core_area_um2,4.57229e+06
capture_engine-base,die_area_um2,4.67181e+06
capture_engine-base,excepted_endpoints,473
capture_engine-base,exceptions,15
capture_engine-base,hold_slack_ns,0.071899
capture_engine-base,max_delays_ns,4.35
capture_engine-base,period_ns,8.695
capture_engine-base,power_mw,37.7275
capture_engine-base,setup_slack_ns,0.979632
capture_engine-base,synth_cells,25529
capture_engine-base,timed_endpoints,31980
capture_engine-base,trigger_latency_spread,0
capture_engine-base,wire_length_um,4.828e+06
capture_engine-eco,bench_cycles,19742
capture_engine-eco,bench_records_per_cycle,1
capture_engine-eco,bench_trigger_latency_max,4
capture_engine-eco,bench_trigger_latency_min,4
capture_engine-eco,cell_area_um2,683212
capture_engine-eco,core_area_um2,4.57229e+06
capture_engine-eco,die_area_um2,4.67181e+06
capture_engine-eco,excepted_endpoints,473
capture_engine-eco,exceptions,15
capture_engine-eco,hold_slack_ns,0.071899
capture_engine-eco,max_delays_ns,4.35
capture_engine-eco,period_ns,8.695
capture_engine-eco,power_mw,37.7367
capture_engine-eco,setup_slack_ns,0.940978
capture_engine-eco,synth_cells,25620
capture_engine-eco,timed_endpoints,32001
capture_engine-eco,trigger_latency_spread,0
capture_engine-eco,wire_length_um,4.85249e+06
capture_engine-polarity,bench_cycles,19742
capture_engine-polarity,bench_records_per_cycle,1
capture_engine-polarity,bench_trigger_latency_max,4
capture_engine-polarity,bench_trigger_latency_max_active_low,4
capture_engine-polarity,bench_trigger_latency_min,4
capture_engine-polarity,bench_trigger_latency_min_active_low,4
capture_engine-polarity,cell_area_um2,682296
capture_engine-polarity,core_area_um2,4.57229e+06
capture_engine-polarity,die_area_um2,4.67181e+06
capture_engine-polarity,excepted_endpoints,475
capture_engine-polarity,exceptions,15
capture_engine-polarity,hold_slack_ns,0.071899
capture_engine-polarity,max_delays_ns,4.35
capture_engine-polarity,period_ns,8.695
capture_engine-polarity,power_mw,37.728
capture_engine-polarity,setup_slack_ns,0.899526
capture_engine-polarity,synth_cells,25581
capture_engine-polarity,timed_endpoints,31989
capture_engine-polarity,trigger_latency_spread,0
capture_engine-polarity,wire_length_um,4.83232e+06
