name,figure,value
filter,bench_cycles,2060
filter,bench_latency_cycles,8
filter,cell_area_um2,1990.51
filter,core_area_um2,3184.34
filter,die_area_um2,3307.4
filter,excepted_endpoints,0
filter,exceptions,2
filter,hold_slack_ns,0.006373
filter,period_ns,0.941
filter,power_mw,7.49421
filter,setup_slack_ns,0.016499
filter,synth_cells,12282
filter,timed_endpoints,7566
filter,wire_length_um,53345.4
lane,bench_cycles,2066
lane,bench_latency_cycles,14
lane,cell_area_um2,2755.1
lane,core_area_um2,5003.86
lane,die_area_um2,6702.13
lane,excepted_endpoints,21
lane,exceptions,3
lane,hold_slack_ns,0.009263
lane,max_delays_ns,0.821
lane,period_ns,0.941
lane,power_mw,23.4508
lane,setup_slack_ns,0.026874
lane,synth_cells,17046
lane,timed_endpoints,10920
lane,wire_length_um,98359.1
