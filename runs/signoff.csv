name,figure,value
srm_lane,bench_backpressure_records_per_cycle,1
srm_lane,bench_cycles,19148
srm_lane,bench_egress_grecords_per_s,3.6004
srm_lane,bench_eligible_latency_cycles,9
srm_lane,bench_ingress_gbps,460.88
srm_lane,bench_ingress_gbps_mixed,463.15
srm_lane,bench_ingress_gbps_one_beat,460.85
srm_lane,bench_ingress_gbps_three_beat,459.69
srm_lane,bench_pass_gap_cycles,14
srm_lane,bench_single_way_records_per_cycle,1
srm_lane,cell_area_um2,5541.38
srm_lane,core_area_um2,20506.7
srm_lane,die_area_um2,21137.4
srm_lane,excepted_endpoints,0
srm_lane,exceptions,4
srm_lane,hold_slack_ns,0.00497
srm_lane,period_ns,1.111
srm_lane,power_mw,37.5919
srm_lane,setup_slack_ns,0.008111
srm_lane,synth_cells,28831
srm_lane,timed_endpoints,31048
srm_lane,wire_length_um,381823
srm_top,bench_backpressure_records_per_cycle,1
srm_top,bench_cycles,19697
srm_top,bench_egress_grecords_per_s,3.6004
srm_top,bench_eligible_latency_cycles,9
srm_top,bench_first_grant_cycles,25
srm_top,bench_ingress_gbps,460.58
srm_top,bench_ingress_gbps_mixed,459.69
srm_top,bench_ingress_gbps_one_beat,460.85
srm_top,bench_ingress_gbps_three_beat,459.69
srm_top,bench_pass_gap_cycles,13
srm_top,bench_single_way_records_per_cycle,1
srm_top,cell_area_um2,14047.1
srm_top,core_area_um2,199737
srm_top,die_area_um2,201881
srm_top,excepted_endpoints,4240
srm_top,exceptions,16
srm_top,hold_slack_ns,-0.122053
srm_top,max_delays_ns,16.111
srm_top,period_ns,1.111
srm_top,power_mw,245.114
srm_top,setup_slack_ns,-0.548959
srm_top,synth_cells,61914
srm_top,timed_endpoints,74058
srm_top,wire_length_um,2.08808e+06
