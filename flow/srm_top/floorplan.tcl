source flow/lib/openroad.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl

# NETLIST
read_layout_views
read_timing_views
read_verilog $build_dir/1_synth.v
link_design srm_top
read_constraints
swap_scan_flops

# OUTLINE
# The lanes stand in a row along the south edge, above a strip of rows for the egress ports'
# buffers, and the die is as wide as the row. Its height follows from the aspect ratio, but never
# leaves less than the minimum band above the lanes.
set block [ord::get_db_block]
set lanes [instances_of srm_lane]
set lane_width [micron [[[lindex $lanes 0] getMaster] getWidth]]
set lane_height [micron [[[lindex $lanes 0] getMaster] getHeight]]
set die_width [snap [expr {4 * $lane_width + 3 * $lane_channel + 2 * $side_margin}] 0.054]
set die_height [snap [expr {max($die_width / $die_aspect, $egress_strip + $lane_height + $min_band + 2 * $core_margin)}] 0.27]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + [snap [expr {$die_width - 2 * $core_margin}] 0.054]}]
set core_y1 [expr {$core_margin + [snap [expr {$die_height - 2 * $core_margin}] 0.27]}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
utl::info FLW 22 [format "Lane %.2f x %.2f um, die %.2f x %.2f um, band %.2f um." \
  $lane_width $lane_height $die_width $die_height [expr {$core_y1 - $core_y0 - $egress_strip - $lane_height}]]

# LANES
set lane_y [expr {$core_y0 + $egress_strip}]
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_x [expr {$side_margin + $lane * ($lane_width + $lane_channel)}]
  place_fixed [lindex $lanes $lane] $lane_x $lane_y R0
}
set lane_top [expr {$lane_y + $lane_height}]

# WINDOW SRAMS
# Two face-to-face pairs along the north edge either side of the centre, SRAMs 0 and 1 in the
# west pair and 2 and 3 in the east pair, each around the column that writes and reads it.
set centre [expr {$die_width / 2}]
set window [instances_of fakeram7_256x256]
set sram_width [micron [[[lindex $window 0] getMaster] getWidth]]
set sram_height [micron [[[lindex $window 0] getMaster] getHeight]]
set window_y [expr {$core_y0 + [snap [expr {$core_y1 - $core_y0 - $sram_height}] 0.27]}]
set west_x [expr {$centre - $window_gap / 2 - 2 * $sram_width - $window_column}]
set east_x [expr {$centre + $window_gap / 2}]
place_fixed [lindex $window 0] $west_x $window_y MY
place_fixed [lindex $window 1] [expr {$west_x + $sram_width + $window_column}] $window_y R0
place_fixed [lindex $window 2] $east_x $window_y MY
place_fixed [lindex $window 3] [expr {$east_x + $sram_width + $window_column}] $window_y R0

# TRACKER
# In the gap between the pairs, against the east pair, pins west toward the ingress logic under
# the ingress pins. In the middle of the gap it split the ingress logic's channel and the global
# route's overflow at placement rose from 1,278 to 16,000 and more (runs top_clock_6 and
# top_place_4).
set tracker [lindex [instances_of fakeregfile_64x64] 0]
set tracker_width [micron [[$tracker getMaster] getWidth]]
set tracker_height [micron [[$tracker getMaster] getHeight]]
place_fixed $tracker [expr {$east_x - 2 * $macro_halo - $tracker_width}] \
  [expr {$core_y1 - 20.0 - $tracker_height}] R0

# CORRIDOR
set corridor_y0 [expr {$lane_top + $macro_halo}]
set corridor_y1 [expr {$lane_top + $corridor}]
set link_spans {}

# LINK REGISTERS
# Each lane's link register stands just above the corridor, over the lane's feed pins, so the
# four links have equal wires.
foreach lane $lanes {
  set registers {}
  set pins_x {}
  foreach iterm [$lane getITerms] {
    if {![string match feed_* [[$iterm getMTerm] getName]] || [$iterm isOutputSignal]} continue
    lappend registers {*}[registers_on [$iterm getNet] drivers]
    lappend pins_x [micron [lindex [$iterm getAvgXY] 1]]
  }
  set x [expr {([tcl::mathfunc::min {*}$pins_x] + [tcl::mathfunc::max {*}$pins_x]) / 2}]
  set name link_[regsub -all {\D} [$lane getName] ""]
  lappend link_spans [list [expr {$x - 30}] [expr {$x + 30}]]
  place_region $name [list [expr {$x - 30}] $corridor_y1 [expr {$x + 30}] [expr {$corridor_y1 + 20}]] \
    [lsort -unique $registers]
}

# SLOT TABLES
# The window's slot table and free map, the steer's next-slot table and the pick select that reads
# both stand as one group in the middle of the band, below and up into the gap between the window
# pairs, so that every 128-way read and write stays inside it. Registers are found by name.
set slot_prefixes {u_reorder.entry u_reorder.g_slot u_reorder.slot_discard u_reorder.slot_null u_reorder.free u_steer.g_successor
  pick_select}
set slot_registers {}
foreach inst [$block getInsts] {
  foreach prefix $slot_prefixes {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend slot_registers $inst
      break
    }
  }
}
set slot_x0 [expr {$centre - 42}]
set slot_x1 [expr {$centre + 42}]
place_region slots [list $slot_x0 $corridor_y1 $slot_x1 [expr {$window_y + 6}]] $slot_registers

# PASS-THROUGH STAGES
# The first stage takes the bus from the west pins and the second drives the east pins. Each
# stands in the corridor above the lanes, at about one third and two thirds of the width.
set first_stage {}
set last_stage {}
foreach bterm [$block getBTerms] {
  if {[string match ptx_in_* [$bterm getName]]} {
    lappend first_stage {*}[registers_on [$bterm getNet] loads]
  } elseif {[string match ptx_out_* [$bterm getName]]} {
    lappend last_stage {*}[registers_on [$bterm getNet] drivers]
  }
}
# A stage's registers gather at its region's west edge, towards their inputs. Where that edge fell
# inside a link region, over the lane's feed column, the second stage's registers stood among the
# feed wires and the global route overflowed by over 700 at that edge (runs top_route_1 and
# top_route_2), so such a region moves east until its west edge clears the link region.
foreach name {ptx_first ptx_last} stage [list $first_stage $last_stage] third {1 2} {
  set x0 [expr {$die_width * $third / 3 - 20}]
  foreach span $link_spans {
    lassign $span west east
    if {$x0 > $west && $x0 < $east + 4.0} {
      set x0 [expr {$east + 4.0}]
    }
  }
  place_region $name [list $x0 $corridor_y0 [expr {$x0 + 40}] $corridor_y1] [lsort -unique $stage]
}

# REGION GROUPS
# The placers keep an instance in its region only through a group of that region: with the
# instances on the region alone, global placement put the pass-through stages at the west edge
# (run top_clock_2). Each region gets a group of its own instances.
foreach region [$block getRegions] {
  set group [odb::dbGroup_create $region [$region getName]]
  foreach inst [$region getRegionInsts] {
    $group addInst $inst
  }
  utl::info FLW 22 "Group [$region getName] holds [llength [$group getInsts]] instances."
}

# PINS
# Ingress is centred on the north edge over the gap between the pairs, with the clocks and
# resets east of it, then the credit return and the register port. Scan is at the west end.
# Each egress stream is on the south edge right under its lane's egress pins. The
# pass-through bus enters on the west edge and leaves on the east edge, across the corridor,
# on M4 and M6 in turn.
set ingress [concat [ports_matching ing_tdata*] [ports_matching ing_tuser*] {ing_tlast ing_tvalid ing_tready}]
set ingress_x [expr {$centre - [llength $ingress] * $pin_pitch / 2}]
set x [place_pin_row $ingress north M5 $ingress_x $pin_pitch]
set x [place_pin_row {clk rst_n reg_clk reg_rst_n} north M5 [expr {$x + 2.0}] $pin_pitch]
set x [place_pin_row [concat [ports_matching crd_*]] north M5 [expr {$x + 2.0}] $pin_pitch]
set north_end [place_pin_row [concat [ports_matching reg_*]] north M5 [expr {$x + 2.0}] $pin_pitch]
# A lane's chain ends stand on the north edge straight above the lane's own scan pins, so that
# their wires cross the band and not the die (from the west end, the path to lane 3 missed the
# functional period by 50 to 62 ps at placement, run top_place_3). Scan enable and test mode stay
# at the west end, and the top's own chain ends start there: once the chains are stitched, each
# chain's ports move above its end registers (scan_pins_at_chain_ends).
set lane_scan {}
set top_scan {}
foreach name [concat [ports_matching scan_in*] [ports_matching scan_out*]] {
  set lane_pin ""
  foreach iterm [[[[ord::get_db_block] findBTerm $name] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "srm_lane"} { set lane_pin $iterm }
  }
  if {$lane_pin eq ""} {
    lappend top_scan $name
  } else {
    dict lappend lane_scan [[$lane_pin getInst] getName] [list $name [micron [lindex [$lane_pin getAvgXY] 1]]]
  }
}
set x [place_pin_row [concat {scan_en test_mode} $top_scan] north M5 [expr {$core_x0 + 20.0}] $pin_pitch]
# A group that would fall among the ingress, clock and register pins goes just east of them.
dict for {lane entries} $lane_scan {
  set entries [lsort -real -index 1 $entries]
  set start [lindex $entries 0 1]
  set end [expr {$start + [llength $entries] * $pin_pitch}]
  if {$end > $ingress_x - 2.0 && $start < $north_end + 2.0} {
    set start [expr {$north_end + 2.0}]
  }
  place_pin_row [lmap entry $entries {lindex $entry 0}] north M5 $start $pin_pitch
}

foreach lane $lanes {
  set index [regsub -all {\D} [$lane getName] ""]
  foreach iterm [$lane getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match egr_* $pin]} continue
    set port [string map [list egr_ egr${index}_] $pin]
    place_pin_row [list $port] south M5 [micron [lindex [$iterm getAvgXY] 1]] $pin_pitch
  }
}

foreach side {west east} prefix {ptx_in ptx_out} {
  set names [concat [ports_matching ${prefix}_data*] [ports_matching ${prefix}_side*]]
  set even {}
  set odd {}
  foreach name $names {
    if {[llength $even] == [llength $odd]} {
      lappend even $name
    } else {
      lappend odd $name
    }
  }
  set middle [expr {($corridor_y0 + $corridor_y1) / 2}]
  set y [expr {[snap [expr {$middle - [llength $even] * 0.096 / 2}] 0.048] + 0.012}]
  place_pin_column $even $side M4 $y 0.096
  set y [expr {[snap [expr {$middle - [llength $odd] * 0.128 / 2}] 0.064] + 0.016}]
  place_pin_column $odd $side M6 $y 0.128
}

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_1_floorplan
