source flow/lib/openroad.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl

# NETLIST
read_layout_views
read_timing_views
read_verilog $build_dir/1_synth.v
link_design srm_lane
read_constraints
swap_scan_flops

# OUTLINE
# The outline is locked (specification, floorplan): the core that the first synthesis sized for
# the target utilization at the lane's aspect ratio. It is not sized again from each netlist, since
# a few more cells would widen it by a site and break the lane's area limit. The utilization that
# this netlist gives in it is reported. Scan flops are counted at their own size, since the swap
# comes first.
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width $lane_core_width
set core_height $lane_core_height
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
utl::info FLW 20 [format "Cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%% against %.0f%%." \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# STAGING SRAMS
# Two face-to-face pairs along the north edge, SRAMs 0 and 1 in the west pair and 2 and 3 in
# the east pair. Each pair's pins face the logic column between its two SRAMs.
set staging [instances_of fakeram_256x128]
set sram_width [micron [[[lindex $staging 0] getMaster] getWidth]]
set sram_height [micron [[[lindex $staging 0] getMaster] getHeight]]
set staging_y [expr {$core_y0 + [snap [expr {$core_height - $sram_height}] 0.27]}]
set east_x [expr {$core_x0 + [snap [expr {$core_width - $sram_width}] 0.054]}]
set column [snap $sram_column 0.054]
place_fixed [lindex $staging 0] $core_x0 $staging_y MY
place_fixed [lindex $staging 1] [expr {$core_x0 + $sram_width + $column}] $staging_y R0
place_fixed [lindex $staging 2] [expr {$east_x - $sram_width - $column}] $staging_y MY
place_fixed [lindex $staging 3] $east_x $staging_y R0

# DESCRIPTOR SRAM
# West edge under SRAM 0, pins east toward the run table logic and the tree. The gap of two
# halos leaves no row between the two SRAMs.
set descriptor [lindex [instances_of fakeram7_128x64] 0]
set descriptor_height [micron [[$descriptor getMaster] getHeight]]
set descriptor_y [expr {$staging_y - 2 * $macro_halo - $descriptor_height}]
place_fixed $descriptor $core_x0 [expr {$core_y0 + [snap [expr {$descriptor_y - $core_y0}] 0.27]}] MY

# PINS
# The feed link is centred on the north edge above the gap between the pairs, with the clock
# and reset west of it and the register bus and releases east of it. Scan is over the west
# pair's column. Egress is centred on the south edge.
set feed [concat [ports_matching feed_valid] [ports_matching feed_ready] [ports_matching feed_data*] \
  [ports_matching feed_way*] [ports_matching feed_word*] [ports_matching feed_count*] \
  [ports_matching feed_eor] [ports_matching feed_last] [ports_matching feed_tag] [ports_matching feed_run*]]
set feed_x [expr {$die_width / 2 - [llength $feed] * $pin_pitch / 2}]
place_pin_row {clk rst_n} north M5 [expr {$feed_x - 2.0}] $pin_pitch
set x [place_pin_row $feed north M5 $feed_x $pin_pitch]
set control [concat [ports_matching rel_*] [ports_matching cfg_*]]
place_pin_row $control north M5 [expr {$x + 2.0}] $pin_pitch
set scan [concat {scan_en test_mode} [ports_matching scan_in*] [ports_matching scan_out*]]
place_pin_row $scan north M5 [expr {$core_x0 + $sram_width + 2.0}] $pin_pitch
set egress [concat [ports_matching egr_tdata*] {egr_tlast egr_tvalid egr_tready}]
place_pin_row $egress south M5 [expr {$die_width / 2 - [llength $egress] * $pin_pitch / 2}] $pin_pitch

# TAPS
# Rows stop one halo short of every macro, which keeps cells off its pins and edges.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_1_floorplan
