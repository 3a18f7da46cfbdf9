name,figure,value
condor_ftu,bench_cycles,9428
condor_ftu,bench_lookup_mpps,333.3
condor_ftu,bench_verdict_latency_cycles,10
condor_ftu,cell_area_um2,4135.92
condor_ftu,core_area_um2,115110
condor_ftu,die_area_um2,118133
condor_ftu,excepted_endpoints,364
condor_ftu,exceptions,8
condor_ftu,hold_slack_ns,-0.009564
condor_ftu,max_delays_ns,1
condor_ftu,period_ns,1
condor_ftu,power_mw,298.482
condor_ftu,setup_slack_ns,-0.056148
condor_ftu,synth_cells,23462
condor_ftu,timed_endpoints,24118
condor_ftu,wire_length_um,357142
flow_slice,bench_cycles,8736
flow_slice,bench_lookup_mpps,333.3
flow_slice,bench_verdict_latency_cycles,8
flow_slice,cell_area_um2,5984.84
flow_slice,core_area_um2,22156
flow_slice,die_area_um2,23581.8
flow_slice,excepted_endpoints,4
flow_slice,exceptions,4
flow_slice,hold_slack_ns,0.005107
flow_slice,max_delays_ns,0.5
flow_slice,period_ns,1
flow_slice,power_mw,43.9463
flow_slice,setup_slack_ns,0.006331
flow_slice,synth_cells,37883
flow_slice,timed_endpoints,28554
flow_slice,wire_length_um,392616
