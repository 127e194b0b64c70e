source flow/lib/openroad.tcl

set ::slvt_allowed 1
set ::clock_tree_built 1
load_stage 4_clock
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/5_1_congestion.rpt -congestion_iterations 50 -verbose

# REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt

# ANTENNAS
# The platform's technology LEF holds no antenna rules, so this only confirms that none apply.
check_antennas -report_file $report_dir/5_1_antennas.rpt

check_placement -verbose
save_stage 5_1_grt
report_stage 5_1_grt global_routing
