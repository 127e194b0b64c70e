set block_macros {fakeram_256x128 fakeram7_128x64}
set block_hard_views {}
set flow_vts {L}

# FLOORPLAN
set target_utilization 0.52
set lane_aspect [expr {165.0 / 121.0}]    ;# width over height, from the top's lane row
set core_margin 1.08
set sram_column 27.0                      ;# logic between the two SRAMs of a pair
set macro_halo 2.16                       ;# eight rows, forty sites
set pin_pitch 0.096                       ;# every other M5 track

# ROUTING
set min_layer M2
set max_layer M6

# PLACEMENT
set place_density 0.62

# SCAN
set scan_chains {clk 0 4}                 ;# clock, first chain, chains
set synchronizer_first_stage *u_*sync*stage1*
