name,figure,value
drfe,bench_loop_latency_cycles,11
drfe,bench_samples_per_cycle,1.9847
drfe,cell_area_um2,979065
drfe,core_area_um2,3.0866e+06
drfe,die_area_um2,3.16555e+06
drfe,die_aspect,1.60096
drfe,excepted_endpoints,947
drfe,exceptions,33
drfe,hold_slack_ns,0.010248
drfe,max_delays_ns,8
drfe,period_ns,8.333
drfe,power_mw,75.6931
drfe,setup_slack_ns,0.265295
drfe,synth_cells,47516
drfe,timed_endpoints,40463
drfe,wire_length_um,2.98584e+06
