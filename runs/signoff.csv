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
filter_1200,bench_cycles,2060
filter_1200,bench_latency_cycles,8
filter_1200,cell_area_um2,2056.58
filter_1200,core_area_um2,3267.14
filter_1200,die_area_um2,3391.77
filter_1200,excepted_endpoints,0
filter_1200,exceptions,2
filter_1200,hold_slack_ns,0.002111
filter_1200,period_ns,0.833
filter_1200,power_mw,9.0219
filter_1200,setup_slack_ns,0.009145
filter_1200,synth_cells,12846
filter_1200,timed_endpoints,7550
filter_1200,wire_length_um,55633.7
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
lane_1200,bench_cycles,2066
lane_1200,bench_latency_cycles,14
lane_1200,cell_area_um2,2970.65
lane_1200,core_area_um2,6853.77
lane_1200,die_area_um2,7232.85
lane_1200,excepted_endpoints,0
lane_1200,exceptions,2
lane_1200,hold_slack_ns,0.009122
lane_1200,period_ns,0.833
lane_1200,power_mw,27.2397
lane_1200,setup_slack_ns,0.049396
lane_1200,synth_cells,18364
lane_1200,timed_endpoints,11158
lane_1200,wire_length_um,106316
lane_1200_eco,bench_cycles,2066
lane_1200_eco,bench_latency_cycles,14
lane_1200_eco,cell_area_um2,2972.03
lane_1200_eco,core_area_um2,6853.77
lane_1200_eco,die_area_um2,7232.85
lane_1200_eco,excepted_endpoints,0
lane_1200_eco,exceptions,2
lane_1200_eco,hold_slack_ns,0.009196
lane_1200_eco,period_ns,0.833
lane_1200_eco,power_mw,27.0768
lane_1200_eco,setup_slack_ns,0.0494
lane_1200_eco,synth_cells,18110
lane_1200_eco,timed_endpoints,11146
lane_1200_eco,wire_length_um,108762
lane_compact,bench_cycles,2066
lane_compact,bench_latency_cycles,14
lane_compact,cell_area_um2,2830.31
lane_compact,core_area_um2,6563.8
lane_compact,die_area_um2,6932.62
lane_compact,excepted_endpoints,21
lane_compact,exceptions,3
lane_compact,hold_slack_ns,0.010154
lane_compact,period_ns,0.941
lane_compact,power_mw,23.8676
lane_compact,setup_slack_ns,0.050148
lane_compact,synth_cells,16913
lane_compact,timed_endpoints,10956
lane_compact,wire_length_um,104698
lane_compact_eco,bench_cycles,2066
lane_compact_eco,bench_latency_cycles,14
lane_compact_eco,cell_area_um2,2830.31
lane_compact_eco,core_area_um2,6563.8
lane_compact_eco,die_area_um2,6932.62
lane_compact_eco,excepted_endpoints,21
lane_compact_eco,exceptions,3
lane_compact_eco,hold_slack_ns,0.010154
lane_compact_eco,period_ns,0.941
lane_compact_eco,power_mw,23.8783
lane_compact_eco,setup_slack_ns,0.040876
lane_compact_eco,synth_cells,17160
lane_compact_eco,timed_endpoints,10956
lane_compact_eco,wire_length_um,104859
lane_eco,bench_cycles,2066
lane_eco,bench_latency_cycles,14
lane_eco,cell_area_um2,2772.24
lane_eco,core_area_um2,5003.86
lane_eco,die_area_um2,6702.13
lane_eco,excepted_endpoints,21
lane_eco,exceptions,3
lane_eco,hold_slack_ns,0.009247
lane_eco,period_ns,0.941
lane_eco,power_mw,23.4453
lane_eco,setup_slack_ns,0.026872
lane_eco,synth_cells,16881
lane_eco,timed_endpoints,10920
lane_eco,wire_length_um,99263.9
sampler,bench_cycles,22087
sampler,bench_latency_cycles,23
sampler,bench_pixels_per_cycle,1
sampler,bench_workload_end_ns,20746.3
sampler,bench_workload_start_ns,16865.9
sampler,cell_area_um2,1453.23
sampler,core_area_um2,58790.1
sampler,die_area_um2,59347
sampler,excepted_endpoints,304
sampler,exceptions,11
sampler,hold_slack_ns,0.006576
sampler,max_delays_ns,15.941
sampler,period_ns,0.941
sampler,power_mw,103.127
sampler,setup_slack_ns,0.065808
sampler,synth_cells,3827
sampler,timed_endpoints,8216
sampler,wire_length_um,195092
sampler_1200,bench_cycles,24409
sampler_1200,bench_latency_cycles,23
sampler_1200,bench_pixels_per_cycle,1
sampler_1200,bench_workload_end_ns,20300.2
sampler_1200,bench_workload_start_ns,16865.9
sampler_1200,cell_area_um2,1551.14
sampler_1200,core_area_um2,48540.9
sampler_1200,die_area_um2,49047.1
sampler_1200,excepted_endpoints,304
sampler_1200,exceptions,11
sampler_1200,hold_slack_ns,0.009952
sampler_1200,max_delays_ns,15.833
sampler_1200,period_ns,0.833
sampler_1200,power_mw,120.126
sampler_1200,setup_slack_ns,0.038633
sampler_1200,synth_cells,3982
sampler_1200,timed_endpoints,8584
sampler_1200,wire_length_um,200620
sampler_1200_eco,bench_cycles,24409
sampler_1200_eco,bench_latency_cycles,23
sampler_1200_eco,bench_pixels_per_cycle,1
sampler_1200_eco,bench_workload_end_ns,20300.2
sampler_1200_eco,bench_workload_start_ns,16865.9
sampler_1200_eco,cell_area_um2,1551.56
sampler_1200_eco,core_area_um2,48540.9
sampler_1200_eco,die_area_um2,49047.1
sampler_1200_eco,excepted_endpoints,304
sampler_1200_eco,exceptions,11
sampler_1200_eco,hold_slack_ns,0.010207
sampler_1200_eco,max_delays_ns,15.833
sampler_1200_eco,period_ns,0.833
sampler_1200_eco,power_mw,119.475
sampler_1200_eco,setup_slack_ns,0.038717
sampler_1200_eco,synth_cells,3969
sampler_1200_eco,timed_endpoints,8584
sampler_1200_eco,wire_length_um,200684
sampler_1200_sync,bench_cycles,24409
sampler_1200_sync,bench_latency_cycles,23
sampler_1200_sync,bench_pixels_per_cycle,1
sampler_1200_sync,bench_workload_end_ns,20300.2
sampler_1200_sync,bench_workload_start_ns,16865.9
sampler_1200_sync,cell_area_um2,1551.56
sampler_1200_sync,core_area_um2,48540.9
sampler_1200_sync,die_area_um2,49047.1
sampler_1200_sync,excepted_endpoints,304
sampler_1200_sync,exceptions,11
sampler_1200_sync,hold_slack_ns,0.010207
sampler_1200_sync,max_delays_ns,15.833
sampler_1200_sync,period_ns,0.833
sampler_1200_sync,power_mw,119.476
sampler_1200_sync,setup_slack_ns,0.038718
sampler_1200_sync,synth_cells,3964
sampler_1200_sync,timed_endpoints,8586
sampler_1200_sync,wire_length_um,200713
sampler_compact,bench_cycles,22087
sampler_compact,bench_latency_cycles,23
sampler_compact,bench_pixels_per_cycle,1
sampler_compact,bench_workload_end_ns,20746.3
sampler_compact,bench_workload_start_ns,16865.9
sampler_compact,cell_area_um2,1539.15
sampler_compact,core_area_um2,45559.6
sampler_compact,die_area_um2,46050.1
sampler_compact,excepted_endpoints,304
sampler_compact,exceptions,11
sampler_compact,hold_slack_ns,0.009715
sampler_compact,max_delays_ns,15.941
sampler_compact,period_ns,0.941
sampler_compact,power_mw,105.22
sampler_compact,setup_slack_ns,0.065319
sampler_compact,synth_cells,3817
sampler_compact,timed_endpoints,8270
sampler_compact,wire_length_um,197954
sampler_compact_eco,bench_cycles,22087
sampler_compact_eco,bench_latency_cycles,23
sampler_compact_eco,bench_pixels_per_cycle,1
sampler_compact_eco,bench_workload_end_ns,20746.3
sampler_compact_eco,bench_workload_start_ns,16865.9
sampler_compact_eco,cell_area_um2,1539.15
sampler_compact_eco,core_area_um2,45559.6
sampler_compact_eco,die_area_um2,46050.1
sampler_compact_eco,excepted_endpoints,304
sampler_compact_eco,exceptions,11
sampler_compact_eco,hold_slack_ns,0.009715
sampler_compact_eco,max_delays_ns,15.941
sampler_compact_eco,period_ns,0.941
sampler_compact_eco,power_mw,105.263
sampler_compact_eco,setup_slack_ns,0.065291
sampler_compact_eco,synth_cells,3817
sampler_compact_eco,timed_endpoints,8270
sampler_compact_eco,wire_length_um,197954
sampler_eco,bench_cycles,22087
sampler_eco,bench_latency_cycles,23
sampler_eco,bench_pixels_per_cycle,1
sampler_eco,bench_workload_end_ns,20746.3
sampler_eco,bench_workload_start_ns,16865.9
sampler_eco,cell_area_um2,1453.23
sampler_eco,core_area_um2,58790.1
sampler_eco,die_area_um2,59347
sampler_eco,excepted_endpoints,304
sampler_eco,exceptions,11
sampler_eco,hold_slack_ns,0.006576
sampler_eco,max_delays_ns,15.941
sampler_eco,period_ns,0.941
sampler_eco,power_mw,103.103
sampler_eco,setup_slack_ns,0.065808
sampler_eco,synth_cells,3827
sampler_eco,timed_endpoints,8216
sampler_eco,wire_length_um,195092
