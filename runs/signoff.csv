name,figure,value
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
