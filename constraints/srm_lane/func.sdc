# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in the functional mode.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The staging and descriptor SRAMs have a typical view only, so they take 10% on each side.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# DRIVE AND LOAD
# The timing model for the top is written with srm_model_view set, because the model would
# otherwise count the driving cell into every arc.
if {![info exists ::srm_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Link from the top. It is registered on both sides of the boundary, so each side gets half a period.
set feed_in [get_ports feed_* -filter "direction == input"]
set_input_delay -max 555 {*}$core $feed_in
set_input_delay -min 0 {*}$core $feed_in
set_output_delay -max 555 {*}$core [get_ports feed_ready]
set_output_delay -min 0 {*}$core [get_ports feed_ready]

# Synchronized core reset from the top, retimed by two local flops
set_input_delay -max 555 {*}$core [get_ports rst_n]
set_input_delay -min 0 {*}$core [get_ports rst_n]

# Register bus and page releases, registered on both sides
set cfg_in [get_ports cfg_* -filter "direction == input"]
set cfg_out [get_ports cfg_* -filter "direction == output"]
set_input_delay -max 555 {*}$core $cfg_in
set_input_delay -min 0 {*}$core $cfg_in
set_output_delay -max 555 {*}$core [concat $cfg_out [get_ports rel_*]]
set_output_delay -min 0 {*}$core [concat $cfg_out [get_ports rel_*]]

# Egress to the host DMA engine, the budget of the top's egrN ports
set_input_delay -max 550 {*}$core [get_ports egr_tready]
set_input_delay -min 0 {*}$core [get_ports egr_tready]
set_output_delay -max 550 {*}$core [get_ports {egr_tdata[*] egr_tlast egr_tvalid}]
set_output_delay -min 0 {*}$core [get_ports {egr_tdata[*] egr_tlast egr_tvalid}]

# SCAN
# Scan ports are timed at the link's budget here too, so that the chain ends are constrained.
set_input_delay -max 555 {*}$core [get_ports scan_in*]
set_input_delay -min 0 {*}$core [get_ports scan_in*]
set_output_delay -max 555 {*}$core [get_ports scan_out*]
set_output_delay -min 0 {*}$core [get_ports scan_out*]
