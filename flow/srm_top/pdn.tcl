source flow/lib/openroad.tcl
source flow/lib/floorplan.tcl

load_stage 2_1_floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 OFFSET
# The lanes stand at a pitch that is no multiple of the strap pitch, so each lane's M6 pins end at
# another place under the M7 pattern, and the top's M6 straps between the lanes end 0.1 um short
# of them. An M7 strap that covers such an end by less than a via gets no via there: in run
# top_route_6 one strap overlapped the top's M6 straps beside lane 2 by 8 nm and another lane 2's
# pins by 4 nm (69 PDN-0110 warnings). The pattern is set where its VSS and VDD pair lies farthest
# from every pin end.
set block [ord::get_db_block]
set core_x0 [micron [[$block getCoreArea] xMin]]
set m7_pitch 5.4
set m7_width 0.544
set m7_spacing 0.64
set pin_ends {}
foreach lane [instances_of srm_lane] {
  set lane_x [lindex [$lane getOrigin] 0]
  foreach mterm [[$lane getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6"} continue
        foreach x [list [$box xMin] [$box xMax]] {
          lappend pin_ends [expr {fmod([micron [expr {$lane_x + $x}]] - $core_x0, $m7_pitch)}]
        }
      }
    }
  }
}
set pin_ends [lsort -real -unique $pin_ends]

# The offset places the first strap's centre, and the pair spans from half a strap west of it to
# the second strap's east edge.
set pair_west [expr {-$m7_width / 2}]
set pair_span [expr {2 * $m7_width + $m7_spacing}]
set m7_offset 0
set best_clearance -1
for {set step 0} {$step < 100} {incr step} {
  set offset [expr {$step * $m7_pitch / 100}]
  set clearance $m7_pitch
  foreach end $pin_ends {
    set past_west [expr {fmod($end - $offset - $pair_west + 2 * $m7_pitch, $m7_pitch)}]
    set gap [expr {$past_west <= $pair_span ? 0 : min($past_west - $pair_span, $m7_pitch - $past_west)}]
    set clearance [expr {min($clearance, $gap)}]
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set m7_offset $offset
  }
}
utl::info FLW 23 [format "M7 straps at offset %.3f um, %.3f um clear of every lane pin end." \
  $m7_offset $best_clearance]

# CORE GRID
# M1 and M2 rails and M5 and M6 straps in the band above the lanes. M7 straps cross the whole
# die and are the block's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The M7 straps stand every 5.4 um, twice as dense as in the first routed build, which dropped
# 1.23% to the lanes against the top's 1% (run top_route_1); signals used 2.6% of M7 there.
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset $m7_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default V6 arrays break the via spacing rule, so the cuts are spread.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMS
# The core grid's straps stop at a macro grid's halo and are trimmed back to their last via, so
# a rail that the halo's edge halves gets none. A 2.16 um halo is eight rows, and under each
# window SRAM it ended on a VSS rail, which was then fed only from 22 um away on either side
# (2.21% drop on VSS against 0.90% on VDD, run top_route_6). Each macro's halo ends in the middle
# of a row instead, on the macro's side of the placement halo's edge.
set row [lindex [$block getRows] 0]
set row_y0 [[$row getBBox] yMin]
set row_height [[$row getSite] getHeight]
set halo_dbu [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
proc row_middle_halo {inst} {
  global row_y0 row_height halo_dbu
  set box [$inst getBBox]
  set half [expr {$row_height / 2}]
  set south_edge [expr {[$box yMin] - $halo_dbu - $row_y0 - $half}]
  set north_edge [expr {[$box yMax] + $halo_dbu - $row_y0 - $half}]
  set south [expr {$row_y0 + $half + ($south_edge + $row_height - 1) / $row_height * $row_height}]
  set north [expr {$row_y0 + $half + $north_edge / $row_height * $row_height}]
  return [list $::macro_halo [micron [expr {[$box yMin] - $south}]] \
    $::macro_halo [micron [expr {$north - [$box yMax]}]]]
}

# M5 straps cross every window SRAM and drop onto their M4 supply pins. The tracker's register
# file, 8.4 um wide, had one pair of them at the window SRAMs' pitch and dropped 1.5% (run
# top_route_1): its straps stand every 1.08 um.
# Over a window SRAM M6 is the only horizontal layer, and at the inner SRAMs the band's crossings
# filled 79% of its tracks before the straps, which took another eighth (run top_grt_8). The
# SRAMs' own grid carries M6 at twice the core's pitch, in line with every other core strap,
# which then stops at the SRAM's halo.
set macro_straps {sram {fakeram7_256x256 5.4 1.0} regfile {fakeregfile_64x64 1.08 0.3}}
dict for {grid straps} $macro_straps {
  lassign $straps master pitch offset
  set halos [lsort -unique [lmap inst [instances_of $master] {row_middle_halo $inst}]]
  if {[llength $halos] != 1} {
    utl::error FLW 24 "$master instances stand at different row offsets: halos $halos."
  }
  define_pdn_grid -name $grid -macro -cells $master -voltage_domains CORE -orient {R0 MY} \
    -halo [lindex $halos 0]
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $offset
  if {$grid eq "sram"} {
    add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
  }
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  utl::info FLW 25 "Grid $grid halo [lindex $halos 0] um."
}

# LANES
# The die's M7 straps run over each lane and drop onto its M6 supply pins.
define_pdn_grid -name lane -macro -cells srm_lane -voltage_domains CORE -orient {R0}
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_floorplan
