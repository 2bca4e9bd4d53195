name,figure,value
capture_engine-base,bench_cycles,19742
capture_engine-base,bench_records_per_cycle,1
capture_engine-base,bench_trigger_latency_max,4
capture_engine-base,bench_trigger_latency_min,4
capture_engine-base,cell_area_um2,764898
capture_engine-base,core_area_um2,4.57229e+06
capture_engine-base,die_area_um2,4.67181e+06
capture_engine-base,excepted_endpoints,473
capture_engine-base,exceptions,15
capture_engine-base,hold_slack_ns,0.159102
capture_engine-base,max_delays_ns,4.35
capture_engine-base,period_ns,8.695
capture_engine-base,power_mw,37.4639
capture_engine-base,setup_slack_ns,1.2042
capture_engine-base,synth_cells,25529
capture_engine-base,timed_endpoints,31842
capture_engine-base,trigger_latency_spread,0
capture_engine-base,wire_length_um,4.88916e+06
