set block_macros {fakeram_256x128 fakeram7_128x64}
set block_hard_views {}
set flow_vts {L SL}                        ;# SLVT from the clock stage on

# FLOORPLAN
set target_utilization 0.52
set lane_core_width 167.292     ;# locked outline: die 169.452 x 124.74 um
set lane_core_height 122.58
set core_margin 1.08
set sram_column 27.0                      ;# logic between the two SRAMs of a pair
set macro_halo 2.16                       ;# eight rows, forty sites
set pin_pitch 0.096                       ;# every other M5 track

# ROUTING
set min_layer M2
set max_layer M6
# Over an SRAM only M5 and M6 are free, and M6 alone carries the crossings between the logic
# columns and the centre, so it is held back least.
set layer_adjustments {M2 0.4 M3 0.25 M4 0.25 M5 0.15 M6 0.05}

# PLACEMENT
set place_density 0.62
set max_wire_length 200

# SCAN
set scan_chains {clk 0 4}                 ;# clock, first chain, chains
set synchronizer_first_stage *u_*sync*stage1*

# CLOCK
set setup_margin 25                       ;# ps, extraction read 23 ps more than the estimate (lane_route_2)
set hold_margin 10                        ;# ps, flat timing reads a block's hold a few ps worse
