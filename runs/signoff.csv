name,figure,value
capture_engine-base,bench_cycles,19742
capture_engine-base,bench_records_per_cycle,1
capture_engine-base,bench_trigger_latency_max,4
capture_engine-base,bench_trigger_latency_min,4
capture_engine-base,cell_area_um2,673950
capture_engine-base,core_area_um2,4.57229e+06
capture_engine-base,die_area_um2,4.67181e+06
capture_engine-base,excepted_endpoints,473
capture_engine-base,exceptions,15
capture_engine-base,hold_slack_ns,0.07018
capture_engine-base,max_delays_ns,4.35
capture_engine-base,period_ns,8.695
capture_engine-base,power_mw,37.359
capture_engine-base,setup_slack_ns,1.15309
capture_engine-base,synth_cells,25529
capture_engine-base,timed_endpoints,31842
capture_engine-base,trigger_latency_spread,0
capture_engine-base,wire_length_um,4.81704e+06
capture_engine-eco,bench_cycles,19742
capture_engine-eco,bench_records_per_cycle,1
capture_engine-eco,bench_trigger_latency_max,4
capture_engine-eco,bench_trigger_latency_min,4
capture_engine-eco,cell_area_um2,675323
capture_engine-eco,core_area_um2,4.57229e+06
capture_engine-eco,die_area_um2,4.67181e+06
capture_engine-eco,excepted_endpoints,473
capture_engine-eco,exceptions,15
capture_engine-eco,hold_slack_ns,0.07018
capture_engine-eco,max_delays_ns,4.35
capture_engine-eco,period_ns,8.695
capture_engine-eco,power_mw,37.3773
capture_engine-eco,setup_slack_ns,1.01694
capture_engine-eco,synth_cells,25620
capture_engine-eco,timed_endpoints,31863
capture_engine-eco,trigger_latency_spread,0
capture_engine-eco,wire_length_um,4.84163e+06
