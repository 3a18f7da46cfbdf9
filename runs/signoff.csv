name,figure,value
flow_slice,bench_cycles,8736
flow_slice,bench_lookup_mpps,333.3
flow_slice,bench_verdict_latency_cycles,8
flow_slice,cell_area_um2,5947.84
flow_slice,core_area_um2,22156
flow_slice,die_area_um2,23581.8
flow_slice,excepted_endpoints,4
flow_slice,exceptions,4
flow_slice,hold_slack_ns,-0.005103
flow_slice,max_delays_ns,0.5
flow_slice,period_ns,1
flow_slice,power_mw,43.8865
flow_slice,setup_slack_ns,-0.026452
flow_slice,synth_cells,37883
flow_slice,timed_endpoints,28554
flow_slice,wire_length_um,391993
