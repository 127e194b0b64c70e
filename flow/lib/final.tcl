source flow/lib/openroad.tcl

set ::slvt_allowed 1
set ::clock_tree_built 1
load_stage 5_3_eco

# FILL
# Plain fillers only, in each threshold voltage, since the placer matches a gap's implant to its
# neighbours. Decaps placed after routing can break spacing to the wires.
set fill_cells [fill_cells $flow_vts]
filler_placement $fill_cells
global_connect
check_placement -verbose

# DATABASE AND NETLIST
# The database and DEF are written before extraction, which would drop the router's patches.
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $build_dir/6_final.v

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# FINAL TIMING
# The platform has one set of extraction rules, so both corners read the same SPEF.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
# Port budgets count from a register near the tree's mean arrival, which the constraints choose
# when they are read, so they are read again on the extracted wires, as sign-off reads them. On
# the estimate's wires they chose another register and read the lane's feed input hold 23 ps
# better than sign-off (lane_route_9).
read_constraints
report_stage 6_final spef
report_clock_skew > $report_dir/6_final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.rpt
