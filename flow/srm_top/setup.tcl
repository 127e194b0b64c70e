set block_macros {fakeram7_256x256 fakeregfile_64x64}
set block_hard_views {srm_lane}
set flow_vts {L SL}                        ;# SLVT from the clock stage on

# FLOORPLAN
set die_aspect 2.5                         ;# width over height
set lane_channel 8.1                       ;# between neighbouring lanes, at most 12 um
set side_margin 4.32                       ;# die edge to the outer lanes
set core_margin 1.08
# Rows between the lanes and the south edge hold the egress ports' buffers: sign-off wants a
# buffer at each port, and a lane pin is not one. The tap halo takes 2.16 um of it, which leaves
# six rows, room for about 600 buffers under each lane against its 130 egress ports.
set egress_strip 3.78
set min_band 150.0                         ;# top logic above the lanes
set corridor 30.0                          ;# pass-through corridor above the lanes
set window_column 64.0                     ;# logic between the two SRAMs of a pair
set window_gap 110.0                       ;# ingress and tracker between the pairs
set macro_halo 2.16
set pin_pitch 0.096                        ;# every other M5 track

# ROUTING
set min_layer M2
set max_layer M7
# Over a window SRAM only M5 to M7 are free, and M6 alone carries horizontal crossings there, so
# it is held back least, as in the lane.
set layer_adjustments {M2 0.4 M3 0.25 M4 0.25 M5 0.15 M6 0.05 M7 0.25}
# The global route goes on with the overflow that 12 iterations leave (30 took 2 h 48 min and
# left 760 in run top_clock_7), and the congestion report shows where. There is no repair on its
# parasitics. With the global route as the parasitics source, each buffer that repair_design
# inserted was routed again over the router's whole grid (run top_route_2, 1 h 39 min for the
# first slew pass). Read back from a SPEF (flow/lib/route_repair.tcl, make top-repair), repair
# takes minutes, but its 8,100 buffers tripled the edges over capacity and detailed
# routing from it did not converge (run top_route_4). Without repair the routed top missed hold
# by 125 ps, with 2,086 slew misses (run top_route_1).
set route_congestion_iterations 12
set route_allow_congestion 1
set route_repair 0
# The congestion iterations took the clock tree's nets around the inner window SRAMs, up to
# 130 ps over their estimate (run top_clock_12). The clock nets are routed alone first, and the
# signal route meets their routes as blockages (run top_grt_6). The blockage takes less than the
# clock's share of the tracks, so the router's overflow then reads low: the congestion map, which
# counts every guide, is the measure.
set route_clock_first 1
set route_repair_rounds 2                 ;# for make top-repair
set droute_end_iter 40
set route_ready_slack -55.5                  ;# ps, 5% of the period, at global route
set eco_congestion_iterations 2            ;# repair on the routed top (flow/lib/route_eco.tcl)

# PLACEMENT
set place_density 0.40
# At 200 um a repair segment read 196 ps at global route against about 50 ps estimated at the
# clock stage, on thin layers and detoured, and an SRAM's read data took 857 ps to a far lane's
# read entries (run top_grt_7).
set max_wire_length 100
set gates_at_registers 1                    ;# each clock gate at the median point of its registers
# The placement estimate keeps the platform's wire RC. Figures fitted to top_route_6's extraction
# (run top_calibration_1) read the clock stage 43 ps worse and the global route 20 ps worse, with
# 4,000 more cells, and still read the clock stage 245 ps above the global route, against 268 ps
# with the platform's (run top_grt_4): the detours over the inner SRAMs set the difference.

# SCAN
set scan_chains {clk 16 8 reg_clk 24 1}    ;# clock, first chain, chains
set scan_pins_at_chain_ends 1               ;# each chain's ports above its end registers
set synchronizer_first_stage *u_*sync*stage1*

# CLOCK
# The router overflowed on the clock rules of the tree's lower levels (run top_clock_4), and
# with rules at the root only each gated subtree kept a rule on its root, so the router again
# began its iterations anew for the first one it took off (run top_clock_5). The top's tree
# goes without rules.
set clock_ndr none
# The clock stage repairs setup on placement estimates, and the worst paths there read about 140 ps
# worse on the global route's wires, most of it in repair segments detoured around the inner
# window SRAMs (run top_grt_10).
set setup_margin 60                        ;# ps
set hold_margin 10                         ;# ps
set late_gate_taps 0                       ;# late clock gates to an earlier tap (run top_clock_11)
