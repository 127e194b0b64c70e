name,figure,value
srm_lane,bench_backpressure_records_per_cycle,1
srm_lane,bench_cycles,19697
srm_lane,bench_egress_grecords_per_s,3.6004
srm_lane,bench_eligible_latency_cycles,9
srm_lane,bench_ingress_gbps,460.58
srm_lane,bench_ingress_gbps_mixed,459.69
srm_lane,bench_ingress_gbps_one_beat,460.85
srm_lane,bench_ingress_gbps_three_beat,459.69
srm_lane,bench_pass_gap_cycles,13
srm_lane,bench_single_way_records_per_cycle,1
srm_lane,cell_area_um2,5623.86
srm_lane,core_area_um2,20506.7
srm_lane,die_area_um2,21137.4
srm_lane,excepted_endpoints,0
srm_lane,exceptions,4
srm_lane,hold_slack_ns,0.004298
srm_lane,period_ns,1.111
srm_lane,power_mw,37.6488
srm_lane,setup_slack_ns,0.000902
srm_lane,synth_cells,28853
srm_lane,timed_endpoints,31048
srm_lane,wire_length_um,399749
