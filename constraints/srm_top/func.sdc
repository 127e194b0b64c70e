# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in the functional mode.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The window SRAMs and the tracker register file have a typical view only, so they take 10% on each side.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]

# DRIVE AND LOAD
# The hand-off timing model is written with srm_model_view set, because the model would
# otherwise count the driving cell into every arc.
if {![info exists ::srm_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival reg_clk]

# Ingress and credit return, next to the transport engine
set ingress_in [concat [get_ports ing_* -filter "direction == input"] [get_ports crd_ready]]
set ingress_out [concat [get_ports ing_tready] [get_ports crd_* -filter "direction == output"]]
set_input_delay -max 450 {*}$core $ingress_in
set_input_delay -min 0 {*}$core $ingress_in
set_output_delay -max 450 {*}$core $ingress_out
set_output_delay -min 0 {*}$core $ingress_out

# Egress to the host DMA engine
set egress_in [get_ports egr*_tready]
set egress_out [get_ports egr* -filter "direction == output"]
set_input_delay -max 550 {*}$core $egress_in
set_input_delay -min 0 {*}$core $egress_in
set_output_delay -max 550 {*}$core $egress_out
set_output_delay -min 0 {*}$core $egress_out

# Pass-through bus
set_input_delay -max 400 {*}$core [get_ports ptx_in_*]
set_input_delay -min 0 {*}$core [get_ports ptx_in_*]
set_output_delay -max 400 {*}$core [get_ports ptx_out_*]
set_output_delay -min 0 {*}$core [get_ports ptx_out_*]

# Register port on reg_clk
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay -max 4000 {*}$bus $register_in
set_input_delay -min 0 {*}$bus $register_in
set_output_delay -max 4000 {*}$bus $register_out
set_output_delay -min 0 {*}$bus $register_out

# RESETS
# Both resets are asynchronous at the pins and enter their domains through srm_sync. An input
# delay of zero gives each a launching clock only.
set_input_delay 0 {*}$core [get_ports rst_n]
set_input_delay 0 {*}$bus [get_ports reg_rst_n]
# The wire to each synchronizer's first stage is bounded by one core period. Only those stages:
# with test_mode high the resets pass around the synchronizers to every register, and those
# paths, which the flow times with test_mode free, keep the core clock's budget.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] \
  -to [get_pins {u_reset_sync.stage1*/D u_bridge.u_reset_sync.stage1*/D}]
# Hold is not checked, because the synchronizer resolves a reset that changes near the edge.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CROSSINGS
# reg_clk and clk are asynchronous and meet only in srm_reg_bridge. The bridge registers the
# port's request and words on reg_clk. Its request flag, the core's acknowledge and the core's
# running flag each cross through a synchronizer.
# The words leave their reg_clk registers on the edge that raises the request flag, and change
# again only when the flag rises for the next request, after the core's acknowledge has fallen.
# The core takes them at the earliest two core edges after the flag's first synchronizer stage
# has taken the flag. Bounding every path from reg_clk to clk by 1,111 ps therefore leaves the
# words settled one functional core period, less clock skew, before they are used.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold is not checked on the crossing, whose words are held while the synchronizers settle.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Core read data, the acknowledge and the running flag reach the reg_clk registers within one
# core period.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold is not checked on the crossing, whose words are held while the synchronizers settle.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# SCAN
# Scan ports are timed at the budget of the north edge here too, so that the chain ends are
# constrained. Chain 24 shifts on reg_clk and takes the register port's budget.
set scan_core_in [get_ports {scan_in[*]} -filter "name != scan_in\[24\]"]
set scan_core_out [get_ports {scan_out[*]} -filter "name != scan_out\[24\]"]
set_input_delay -max 450 {*}$core $scan_core_in
set_input_delay -min 0 {*}$core $scan_core_in
set_output_delay -max 450 {*}$core $scan_core_out
set_output_delay -min 0 {*}$core $scan_core_out
set_input_delay -max 4000 {*}$bus [get_ports {scan_in[24]}]
set_input_delay -min 0 {*}$bus [get_ports {scan_in[24]}]
set_output_delay -max 4000 {*}$bus [get_ports {scan_out[24]}]
set_output_delay -min 0 {*}$bus [get_ports {scan_out[24]}]
