name,figure,value
tch_lane,bench_bist_cycles,5139
tch_lane,bench_capture_burst_cycles,2
tch_lane,bench_cycles,23010
tch_lane,bench_drive_burst_cycles,2
tch_lane,bench_duty_lane0_bank0,0.998
tch_lane,bench_duty_lane0_bank1,0.998
tch_lane,bench_duty_lane0_banks,0.998
tch_lane,bench_duty_lane0_fail_log,0.959
tch_lane,bench_duty_lane1_bank0,0.998
tch_lane,bench_duty_lane1_bank1,0.998
tch_lane,bench_duty_lane1_banks,0.998
tch_lane,bench_duty_lane1_fail_log,0.959
tch_lane,bench_duty_lane2_bank0,0.998
tch_lane,bench_duty_lane2_bank1,0.998
tch_lane,bench_duty_lane2_banks,0.998
tch_lane,bench_duty_lane2_fail_log,0.959
tch_lane,bench_duty_lane3_bank0,0.998
tch_lane,bench_duty_lane3_bank1,0.998
tch_lane,bench_duty_lane3_banks,0.998
tch_lane,bench_duty_lane3_fail_log,0.958
tch_lane,bench_duty_map0,0.959
tch_lane,bench_duty_map1,0.96
tch_lane,bench_duty_request_log,0.957
tch_lane,bench_holds,0
tch_lane,bench_idle_skips,535
tch_lane,bench_read_latency_cycles,15
tch_lane,cell_area_um2,512006
tch_lane,core_area_um2,1.29322e+06
tch_lane,die_area_um2,1.30551e+06
tch_lane,excepted_endpoints,1180
tch_lane,exceptions,16
tch_lane,hold_slack_ns,0.089035
tch_lane,max_delays_ns,7.6
tch_lane,period_ns,7.843
tch_lane,power_mw,53.4045
tch_lane,setup_slack_ns,0.336599
tch_lane,synth_cells,16472
tch_lane,timed_endpoints,41399
tch_lane,wire_length_um,2.07339e+06
tch_top,bench_bist_cycles,5139
tch_top,bench_capture_burst_cycles,2
tch_top,bench_cycles,23010
tch_top,bench_drive_burst_cycles,2
tch_top,bench_duty_lane0_bank0,0.998
tch_top,bench_duty_lane0_bank1,0.998
tch_top,bench_duty_lane0_banks,0.998
tch_top,bench_duty_lane0_fail_log,0.959
tch_top,bench_duty_lane1_bank0,0.998
tch_top,bench_duty_lane1_bank1,0.998
tch_top,bench_duty_lane1_banks,0.998
tch_top,bench_duty_lane1_fail_log,0.959
tch_top,bench_duty_lane2_bank0,0.998
tch_top,bench_duty_lane2_bank1,0.998
tch_top,bench_duty_lane2_banks,0.998
tch_top,bench_duty_lane2_fail_log,0.959
tch_top,bench_duty_lane3_bank0,0.998
tch_top,bench_duty_lane3_bank1,0.998
tch_top,bench_duty_lane3_banks,0.998
tch_top,bench_duty_lane3_fail_log,0.958
tch_top,bench_duty_map0,0.959
tch_top,bench_duty_map1,0.96
tch_top,bench_duty_request_log,0.957
tch_top,bench_holds,0
tch_top,bench_idle_skips,535
tch_top,bench_read_latency_cycles,15
tch_top,cell_area_um2,667717
tch_top,core_area_um2,6.59909e+06
tch_top,die_area_um2,6.64236e+06
tch_top,excepted_endpoints,1118
tch_top,exceptions,18
tch_top,hold_slack_ns,0.101753
tch_top,max_delays_ns,7.6
tch_top,period_ns,7.843
tch_top,power_mw,278.31
tch_top,setup_slack_ns,0.263769
tch_top,synth_cells,20253
tch_top,timed_endpoints,47738
tch_top,wire_length_um,3.86035e+06
