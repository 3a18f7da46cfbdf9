name,figure,value
condor_ftu,bench_cycles,9456
condor_ftu,bench_lookup_mpps,333.3
condor_ftu,bench_verdict_latency_cycles,10
condor_ftu,cell_area_um2,4140.24
condor_ftu,core_area_um2,117989
condor_ftu,die_area_um2,120989
condor_ftu,excepted_endpoints,364
condor_ftu,exceptions,8
condor_ftu,hold_slack_ns,0.005223
condor_ftu,max_delays_ns,1
condor_ftu,period_ns,1
condor_ftu,power_mw,305.16
condor_ftu,setup_slack_ns,0.010992
condor_ftu,synth_cells,23874
condor_ftu,timed_endpoints,24570
condor_ftu,wire_length_um,319418
condor_ftu_eco,bench_cycles,9456
condor_ftu_eco,bench_lookup_mpps,333.3
condor_ftu_eco,bench_verdict_latency_cycles,10
condor_ftu_eco,cell_area_um2,4140.56
condor_ftu_eco,core_area_um2,117989
condor_ftu_eco,die_area_um2,120989
condor_ftu_eco,excepted_endpoints,364
condor_ftu_eco,exceptions,8
condor_ftu_eco,hold_slack_ns,0.005223
condor_ftu_eco,max_delays_ns,1
condor_ftu_eco,period_ns,1
condor_ftu_eco,power_mw,305.215
condor_ftu_eco,setup_slack_ns,0.010679
condor_ftu_eco,synth_cells,23874
condor_ftu_eco,timed_endpoints,24570
condor_ftu_eco,wire_length_um,319413
flow_slice,bench_cycles,8738
flow_slice,bench_lookup_mpps,333.3
flow_slice,bench_verdict_latency_cycles,8
flow_slice,cell_area_um2,6284.62
flow_slice,core_area_um2,22106.5
flow_slice,die_area_um2,23812.3
flow_slice,excepted_endpoints,4
flow_slice,exceptions,4
flow_slice,hold_slack_ns,0.003868
flow_slice,max_delays_ns,0.5
flow_slice,period_ns,1
flow_slice,power_mw,45.6635
flow_slice,setup_slack_ns,0.010198
flow_slice,synth_cells,37294
flow_slice,timed_endpoints,28554
flow_slice,wire_length_um,509543
flow_slice_eco,bench_cycles,8738
flow_slice_eco,bench_lookup_mpps,333.3
flow_slice_eco,bench_verdict_latency_cycles,8
flow_slice_eco,cell_area_um2,6288.89
flow_slice_eco,core_area_um2,22106.5
flow_slice_eco,die_area_um2,23812.3
flow_slice_eco,excepted_endpoints,4
flow_slice_eco,exceptions,4
flow_slice_eco,hold_slack_ns,0.004613
flow_slice_eco,max_delays_ns,0.5
flow_slice_eco,period_ns,1
flow_slice_eco,power_mw,45.6774
flow_slice_eco,setup_slack_ns,0.009704
flow_slice_eco,synth_cells,37359
flow_slice_eco,timed_endpoints,28556
flow_slice_eco,wire_length_um,510881
