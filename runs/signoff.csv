name,figure,value
gtc_lane,bench_measured_end_ns,419247
gtc_lane,bench_pixels_per_cycle,3.9996
gtc_lane,bench_round_trip_cycles,11
gtc_lane,bench_round_trip_cycles_lane0,13
gtc_lane,bench_round_trip_cycles_lane1,13
gtc_lane,bench_round_trip_cycles_lane2,13
gtc_lane,bench_round_trip_cycles_lane3,13
gtc_lane,cell_area_um2,114218
gtc_lane,core_area_um2,211876
gtc_lane,die_area_um2,222085
gtc_lane,excepted_endpoints,0
gtc_lane,exceptions,1
gtc_lane,hold_slack_ns,0.14504
gtc_lane,period_ns,13.333
gtc_lane,power_mw,7.64693
gtc_lane,setup_slack_ns,0.286093
gtc_lane,synth_cells,9569
gtc_lane,timed_endpoints,9874
gtc_lane,wire_length_um,437376
gtc_lane_base_2,bench_measured_end_ns,419247
gtc_lane_base_2,bench_pixels_per_cycle,3.9996
gtc_lane_base_2,bench_round_trip_cycles,13
gtc_lane_base_2,bench_round_trip_cycles_lane0,13
gtc_lane_base_2,bench_round_trip_cycles_lane1,13
gtc_lane_base_2,bench_round_trip_cycles_lane2,13
gtc_lane_base_2,bench_round_trip_cycles_lane3,13
gtc_lane_base_2,bench_round_trip_cycles_measured,11
gtc_lane_base_2,cell_area_um2,115826
gtc_lane_base_2,core_area_um2,211876
gtc_lane_base_2,die_area_um2,222085
gtc_lane_base_2,excepted_endpoints,0
gtc_lane_base_2,exceptions,1
gtc_lane_base_2,hold_slack_ns,0.140571
gtc_lane_base_2,period_ns,13.333
gtc_lane_base_2,power_mw,7.03684
gtc_lane_base_2,setup_slack_ns,0.33712
gtc_lane_base_2,synth_cells,9593
gtc_lane_base_2,timed_endpoints,10002
gtc_lane_base_2,wire_length_um,430713
gtc_lane_base_3,bench_measured_end_ns,377487
gtc_lane_base_3,bench_pixels_per_cycle,3.9996
gtc_lane_base_3,bench_round_trip_cycles,14
gtc_lane_base_3,bench_round_trip_cycles_lane0,14
gtc_lane_base_3,bench_round_trip_cycles_lane1,14
gtc_lane_base_3,bench_round_trip_cycles_lane2,14
gtc_lane_base_3,bench_round_trip_cycles_lane3,14
gtc_lane_base_3,bench_round_trip_cycles_measured,11
gtc_lane_base_3,cell_area_um2,115324
gtc_lane_base_3,core_area_um2,213555
gtc_lane_base_3,die_area_um2,223805
gtc_lane_base_3,excepted_endpoints,0
gtc_lane_base_3,exceptions,1
gtc_lane_base_3,hold_slack_ns,0.130491
gtc_lane_base_3,period_ns,12
gtc_lane_base_3,power_mw,7.53483
gtc_lane_base_3,setup_slack_ns,0.185705
gtc_lane_base_3,synth_cells,9928
gtc_lane_base_3,timed_endpoints,10002
gtc_lane_base_3,wire_length_um,429002
gtc_lane_variance_floor,bench_measured_end_ns,419247
gtc_lane_variance_floor,bench_pixels_per_cycle,3.9996
gtc_lane_variance_floor,bench_round_trip_cycles,13
gtc_lane_variance_floor,bench_round_trip_cycles_lane0,13
gtc_lane_variance_floor,bench_round_trip_cycles_lane1,13
gtc_lane_variance_floor,bench_round_trip_cycles_lane2,13
gtc_lane_variance_floor,bench_round_trip_cycles_lane3,13
gtc_lane_variance_floor,bench_round_trip_cycles_measured,11
gtc_lane_variance_floor,cell_area_um2,114566
gtc_lane_variance_floor,core_area_um2,211876
gtc_lane_variance_floor,die_area_um2,222085
gtc_lane_variance_floor,excepted_endpoints,0
gtc_lane_variance_floor,exceptions,1
gtc_lane_variance_floor,hold_slack_ns,0.144567
gtc_lane_variance_floor,period_ns,13.333
gtc_lane_variance_floor,power_mw,6.94715
gtc_lane_variance_floor,setup_slack_ns,0.284018
gtc_lane_variance_floor,synth_cells,9593
gtc_lane_variance_floor,timed_endpoints,9914
gtc_lane_variance_floor,wire_length_um,439280
gtc_top,bench_measured_end_ns,419247
gtc_top,bench_pixels_per_cycle,3.9996
gtc_top,bench_round_trip_cycles,11
gtc_top,bench_round_trip_cycles_lane0,13
gtc_top,bench_round_trip_cycles_lane1,13
gtc_top,bench_round_trip_cycles_lane2,13
gtc_top,bench_round_trip_cycles_lane3,13
gtc_top,cell_area_um2,170591
gtc_top,core_area_um2,5.96691e+06
gtc_top,die_area_um2,6.02371e+06
gtc_top,excepted_endpoints,8632
gtc_top,exceptions,10
gtc_top,hold_slack_ns,0.116235
gtc_top,max_delays_ns,19.999
gtc_top,period_ns,13.333
gtc_top,power_mw,115.484
gtc_top,setup_slack_ns,0.52828
gtc_top,synth_cells,7660
gtc_top,timed_endpoints,20549
gtc_top,wire_length_um,1.6757e+06
gtc_top_base_2,bench_measured_end_ns,419247
gtc_top_base_2,bench_pixels_per_cycle,3.9996
gtc_top_base_2,bench_round_trip_cycles,13
gtc_top_base_2,bench_round_trip_cycles_lane0,13
gtc_top_base_2,bench_round_trip_cycles_lane1,13
gtc_top_base_2,bench_round_trip_cycles_lane2,13
gtc_top_base_2,bench_round_trip_cycles_lane3,13
gtc_top_base_2,bench_round_trip_cycles_measured,11
gtc_top_base_2,cell_area_um2,179910
gtc_top_base_2,core_area_um2,5.96691e+06
gtc_top_base_2,die_area_um2,6.02371e+06
gtc_top_base_2,excepted_endpoints,9136
gtc_top_base_2,exceptions,10
gtc_top_base_2,hold_slack_ns,0.113538
gtc_top_base_2,max_delays_ns,19.999
gtc_top_base_2,period_ns,13.333
gtc_top_base_2,power_mw,112.283
gtc_top_base_2,setup_slack_ns,0.702807
gtc_top_base_2,synth_cells,7833
gtc_top_base_2,timed_endpoints,21265
gtc_top_base_2,wire_length_um,1.74943e+06
gtc_top_base_3,bench_measured_end_ns,377487
gtc_top_base_3,bench_pixels_per_cycle,3.9996
gtc_top_base_3,bench_round_trip_cycles,14
gtc_top_base_3,bench_round_trip_cycles_lane0,14
gtc_top_base_3,bench_round_trip_cycles_lane1,14
gtc_top_base_3,bench_round_trip_cycles_lane2,14
gtc_top_base_3,bench_round_trip_cycles_lane3,14
gtc_top_base_3,bench_round_trip_cycles_measured,11
gtc_top_base_3,cell_area_um2,190506
gtc_top_base_3,core_area_um2,5.96691e+06
gtc_top_base_3,die_area_um2,6.02371e+06
gtc_top_base_3,excepted_endpoints,9394
gtc_top_base_3,exceptions,10
gtc_top_base_3,hold_slack_ns,0.10497
gtc_top_base_3,max_delays_ns,18
gtc_top_base_3,period_ns,12
gtc_top_base_3,power_mw,125.467
gtc_top_base_3,setup_slack_ns,0.103583
gtc_top_base_3,synth_cells,8315
gtc_top_base_3,timed_endpoints,21932
gtc_top_base_3,wire_length_um,1.99508e+06
gtc_top_base_3_hold,bench_measured_end_ns,377487
gtc_top_base_3_hold,bench_pixels_per_cycle,3.9996
gtc_top_base_3_hold,bench_round_trip_cycles,14
gtc_top_base_3_hold,bench_round_trip_cycles_lane0,14
gtc_top_base_3_hold,bench_round_trip_cycles_lane1,14
gtc_top_base_3_hold,bench_round_trip_cycles_lane2,14
gtc_top_base_3_hold,bench_round_trip_cycles_lane3,14
gtc_top_base_3_hold,bench_round_trip_cycles_measured,11
gtc_top_base_3_hold,cell_area_um2,190506
gtc_top_base_3_hold,core_area_um2,5.96691e+06
gtc_top_base_3_hold,die_area_um2,6.02371e+06
gtc_top_base_3_hold,excepted_endpoints,9398
gtc_top_base_3_hold,exceptions,10
gtc_top_base_3_hold,hold_slack_ns,0.104967
gtc_top_base_3_hold,max_delays_ns,18
gtc_top_base_3_hold,period_ns,12
gtc_top_base_3_hold,power_mw,125.469
gtc_top_base_3_hold,setup_slack_ns,0.102691
gtc_top_base_3_hold,synth_cells,8330
gtc_top_base_3_hold,timed_endpoints,21932
gtc_top_base_3_hold,wire_length_um,1.99572e+06
gtc_top_frame_number,bench_measured_end_ns,419247
gtc_top_frame_number,bench_pixels_per_cycle,3.9996
gtc_top_frame_number,bench_round_trip_cycles,13
gtc_top_frame_number,bench_round_trip_cycles_lane0,13
gtc_top_frame_number,bench_round_trip_cycles_lane1,13
gtc_top_frame_number,bench_round_trip_cycles_lane2,13
gtc_top_frame_number,bench_round_trip_cycles_lane3,13
gtc_top_frame_number,bench_round_trip_cycles_measured,11
gtc_top_frame_number,cell_area_um2,172743
gtc_top_frame_number,core_area_um2,5.96691e+06
gtc_top_frame_number,die_area_um2,6.02371e+06
gtc_top_frame_number,excepted_endpoints,8762
gtc_top_frame_number,exceptions,10
gtc_top_frame_number,hold_slack_ns,0.084776
gtc_top_frame_number,max_delays_ns,19.999
gtc_top_frame_number,period_ns,13.333
gtc_top_frame_number,power_mw,115.521
gtc_top_frame_number,setup_slack_ns,0.509637
gtc_top_frame_number,synth_cells,7798
gtc_top_frame_number,timed_endpoints,20856
gtc_top_frame_number,wire_length_um,1.68902e+06
gtc_top_hold,bench_measured_end_ns,419247
gtc_top_hold,bench_pixels_per_cycle,3.9996
gtc_top_hold,bench_round_trip_cycles,13
gtc_top_hold,bench_round_trip_cycles_lane0,13
gtc_top_hold,bench_round_trip_cycles_lane1,13
gtc_top_hold,bench_round_trip_cycles_lane2,13
gtc_top_hold,bench_round_trip_cycles_lane3,13
gtc_top_hold,bench_round_trip_cycles_measured,11
gtc_top_hold,cell_area_um2,179910
gtc_top_hold,core_area_um2,5.96691e+06
gtc_top_hold,die_area_um2,6.02371e+06
gtc_top_hold,excepted_endpoints,9140
gtc_top_hold,exceptions,10
gtc_top_hold,hold_slack_ns,0.113538
gtc_top_hold,max_delays_ns,19.999
gtc_top_hold,period_ns,13.333
gtc_top_hold,power_mw,112.098
gtc_top_hold,setup_slack_ns,0.701478
gtc_top_hold,synth_cells,7831
gtc_top_hold,timed_endpoints,21267
gtc_top_hold,wire_length_um,1.75172e+06
gtc_top_throttle,bench_measured_end_ns,419247
gtc_top_throttle,bench_pixels_per_cycle,3.9996
gtc_top_throttle,bench_round_trip_cycles,13
gtc_top_throttle,bench_round_trip_cycles_lane0,13
gtc_top_throttle,bench_round_trip_cycles_lane1,13
gtc_top_throttle,bench_round_trip_cycles_lane2,13
gtc_top_throttle,bench_round_trip_cycles_lane3,13
gtc_top_throttle,bench_round_trip_cycles_measured,11
gtc_top_throttle,cell_area_um2,179910
gtc_top_throttle,core_area_um2,5.96691e+06
gtc_top_throttle,die_area_um2,6.02371e+06
gtc_top_throttle,excepted_endpoints,9134
gtc_top_throttle,exceptions,10
gtc_top_throttle,hold_slack_ns,0.113538
gtc_top_throttle,max_delays_ns,19.999
gtc_top_throttle,period_ns,13.333
gtc_top_throttle,power_mw,112.096
gtc_top_throttle,setup_slack_ns,0.701808
gtc_top_throttle,synth_cells,7804
gtc_top_throttle,timed_endpoints,21267
gtc_top_throttle,wire_length_um,1.75074e+06
gtc_top_variance_floor,bench_measured_end_ns,419247
gtc_top_variance_floor,bench_pixels_per_cycle,3.9996
gtc_top_variance_floor,bench_round_trip_cycles,13
gtc_top_variance_floor,bench_round_trip_cycles_lane0,13
gtc_top_variance_floor,bench_round_trip_cycles_lane1,13
gtc_top_variance_floor,bench_round_trip_cycles_lane2,13
gtc_top_variance_floor,bench_round_trip_cycles_lane3,13
gtc_top_variance_floor,bench_round_trip_cycles_measured,11
gtc_top_variance_floor,cell_area_um2,172743
gtc_top_variance_floor,core_area_um2,5.96691e+06
gtc_top_variance_floor,die_area_um2,6.02371e+06
gtc_top_variance_floor,excepted_endpoints,8762
gtc_top_variance_floor,exceptions,10
gtc_top_variance_floor,hold_slack_ns,0.084776
gtc_top_variance_floor,max_delays_ns,19.999
gtc_top_variance_floor,period_ns,13.333
gtc_top_variance_floor,power_mw,111.745
gtc_top_variance_floor,setup_slack_ns,0.509637
gtc_top_variance_floor,synth_cells,7798
gtc_top_variance_floor,timed_endpoints,20856
gtc_top_variance_floor,wire_length_um,1.68902e+06
