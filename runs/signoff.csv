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
tch_lane,cell_area_um2,514548
tch_lane,core_area_um2,1.29399e+06
tch_lane,die_area_um2,1.30628e+06
tch_lane,excepted_endpoints,1180
tch_lane,exceptions,14
tch_lane,hold_slack_ns,0.061021
tch_lane,max_delays_ns,7.6
tch_lane,period_ns,7.843
tch_lane,power_mw,53.3997
tch_lane,setup_slack_ns,0.335064
tch_lane,synth_cells,16501
tch_lane,timed_endpoints,41415
tch_lane,wire_length_um,2.08763e+06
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
tch_top,cell_area_um2,675840
tch_top,core_area_um2,6.62711e+06
tch_top,die_area_um2,6.67051e+06
tch_top,excepted_endpoints,1118
tch_top,exceptions,16
tch_top,hold_slack_ns,0.091292
tch_top,max_delays_ns,7.6
tch_top,period_ns,7.843
tch_top,power_mw,281.635
tch_top,setup_slack_ns,0.340313
tch_top,synth_cells,20999
tch_top,timed_endpoints,50250
tch_top,wire_length_um,3.99848e+06
