# LANE BALANCE
# The tree builder puts the lanes' clock pins on a macro tree of their own and balances it against
# the register tree with the insertion delay that each lane's timing model gives for its clock pin
# (min_ and max_clock_tree_path, the earliest and latest sink). A lane's registers are then clocked
# at the pin's arrival plus the middle of that range, which should lie near the top's own mean
# register arrival. The slow corner's latest and the fast corner's earliest arrival are used.
proc lane_insertion {corner} {
  set handle [open [hard_view_dir srm_lane]/srm_lane_$corner.lib]
  set text [read $handle]
  close $handle
  set values {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 42 "srm_lane_$corner.lib gives no ${side}_clock_tree_path on its clock pin"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# The midpoint of a lane's registers, less the top's mean arrival, at a corner.
proc lane_offset {lane corner} {
  set side [expr {$corner eq "slow" ? "max" : "min"}]
  set arrival [get_property [get_pins [$lane getName]/clk] arrival_${side}_rise]
  return [expr {$arrival + $::lane_insertions($corner) - $::top_means($corner)}]
}

foreach corner {slow fast} {
  set top_means($corner) [mean_clock_arrival clk $corner]
  set lane_insertions($corner) [lane_insertion $corner]
}

# LANE CLOCK TRIM
# The builder balances a lane by its latest sink, so its registers come early. A lane more than a
# quarter of the window early at the slow corner gets clock buffers in front of its pin, one at a
# time, as long as the fast corner stays within a quarter of the window too.
set window [expr {0.05 * 1111}]
set design [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $clock_delay_cell]
foreach lane [instances_of srm_lane] {
  set pin [$lane findITerm clk]
  lassign [$pin getAvgXY] found x y
  for {set count 0} {$count < 8} {incr count} {
    if {[lane_offset $lane slow] > -$window / 4 || [lane_offset $lane fast] > $window / 4} break
    set name [$lane getName]_clock_delay_$count
    set buffer [odb::dbInst_create $design $delay_master $name]
    set net [odb::dbNet_create $design $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$pin getNet]
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    $buffer setLocation [expr {round($x)}] [expr {[[$lane getBBox] yMax] + 2000}]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
  }
  utl::info FLW 45 "[$lane getName] clock pin takes $count delay buffers."
}

# LANE BALANCE REPORT
set handle [open $report_dir/4_clock_lanes.rpt w]
puts $handle "lane corner pin_arrival_ps lane_insertion_ps top_mean_ps offset_ps"
set worst 0.0
foreach corner {slow fast} side {max min} {
  foreach lane [instances_of srm_lane] {
    set arrival [get_property [get_pins [$lane getName]/clk] arrival_${side}_rise]
    set offset [lane_offset $lane $corner]
    set worst [expr {max($worst, abs($offset))}]
    puts $handle [format "%s %s %.1f %.1f %.1f %.1f" [$lane getName] $corner $arrival \
      $lane_insertions($corner) $top_means($corner) $offset]
  }
}
close $handle
utl::info FLW 43 [format "Lane registers lie within %.1f ps of the top's mean clock arrival." $worst]
if {$worst > $window} {
  utl::error FLW 44 [format "a lane's registers are %.1f ps off the top's mean clock arrival" $worst]
}
