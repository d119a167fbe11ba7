name,figure,value
drfe,bench_loop_latency_cycles,11
drfe,bench_samples_per_cycle,1.9847
drfe,cell_area_um2,965130
drfe,core_area_um2,3.0866e+06
drfe,die_area_um2,3.16555e+06
drfe,die_aspect,1.60096
drfe,excepted_endpoints,687
drfe,exceptions,33
drfe,hold_slack_ns,0.0421
drfe,max_delays_ns,8
drfe,period_ns,8.333
drfe,power_mw,73.1227
drfe,setup_slack_ns,0.004778
drfe,synth_cells,46648
drfe,timed_endpoints,40097
drfe,wire_length_um,3.04032e+06
