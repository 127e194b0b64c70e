# SRAM CLOCK BUFFERS
source flow/lib/sram_clock.tcl

# CLOCK GATE TRIM
# The builder balances the clock gates against the registers only coarsely: the ingress beat
# gate, next to the clock port, clocked its 546 registers about 400 ps before the top's mean
# arrival (run top_clock_2). Each gate whose registers come early by more than half of 5% of the
# period at the slow corner gets delay cells in front of its clock pin, as many as the
# difference calls for at the delay of the first one.
proc gated_registers {gate} {
  set pending [list [[$gate findITerm GCLK] getNet]]
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc mean_register_arrival {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$count ? $sum / $count : ""}]
}

# The gates are judged on late arrivals at the slow corner, against the late mean of every
# register on clk. The sign-off mean lies midway between early and late, about 40 ps below the
# late arrivals of this tree, and read against it a gate 40 ps early looked on time (run top_grt_10).
proc late_register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[[[$pin instance] cell] name] in [concat $::block_macros $::block_hard_views]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

proc insert_delay_cells {pin count prefix} {
  set design [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_delay_cell]
  lassign [$pin getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set name ${prefix}_$index
    set buffer [odb::dbInst_create $design $master $name]
    set net [odb::dbNet_create $design ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$pin getNet]
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
  }
}

set gate_window [expr {0.05 * 1111 / 2}]

# LATE CLOCK GATES
# A few gates come far later than the rest: at the clock stage of top_route_1 the registers behind
# lane 3's link gate came 186 ps after the top's mean arrival, two steer entry gates 150 and 100
# ps after it, and the detailed route widened that to 190 to 240 ps. The builder hangs such a gate
# on a leaf of a deep branch, and the branch above it can stand behind the builder's own delay
# buffers, so moving the gate one level up leaves it late (run top_clock_10). Each gate later
# than the window takes its clock instead from the ungated net of clk, anywhere in the tree,
# whose driver's output comes early enough by the gate's lateness and which stands nearest it;
# a move that brings the gate's registers no nearer the mean is taken back. The trim below then
# delays any gate that this leaves early. On top_route_3's placement this halved the spread of the
# gates' mean arrivals (52.2 to 26.0 ps) and took 8,864 hold buffers against 9,916, but its global
# route read -507.4 ps setup and -147.1 ps hold against -352.7 and -79.1 (run top_clock_11), so it
# is off (late_gate_taps 0 in the top's setup).
proc tap_root {inst} {
  # The clock port above a tree buffer when no gate lies between them, else "".
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
if {$late_gate_taps} {
  set late_taps {}
  foreach inst [$design getInsts] {
    if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} continue
    if {[tap_root $inst] ne "clk"} continue
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    lassign [$inst getLocation] x y
    lappend late_taps [list [[$inst findITerm Y] getNet] $x $y $arrival]
  }
  set late_mean [late_register_mean]
  set late_found 0
  set units_per_um [$design getDbUnitsPerMicron]
  set late_moves {}
  set tap_uses [dict create]
  foreach inst [$design getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[clock_root $inst] ne "clk"} continue
    set registers [gated_registers $inst]
    if {![llength $registers]} continue
    set before [mean_register_arrival $registers]
    if {$before eq ""} continue
    set late [expr {$before - $late_mean}]
    if {$late <= $gate_window} continue
    incr late_found
    set pin [$inst findITerm CLK]
    set old_net [$pin getNet]
    set target [expr {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - $late}]
    lassign [$pin getAvgXY] found px py
    # Score: how far the tap comes before the target, 0.3 ps per um of distance to the gate, and
    # 10 ps for each gate already moved onto that net, whose load slows it.
    set best ""
    set best_score 1e12
    foreach tap $late_taps {
      lassign $tap net x y arrival
      if {$net eq $old_net || $arrival > $target} continue
      set distance [expr {(abs($x - $px) + abs($y - $py)) / double($units_per_um)}]
      if {$distance > 150} continue
      set uses [expr {[dict exists $tap_uses [$net getName]] ? [dict get $tap_uses [$net getName]] : 0}]
      set score [expr {($target - $arrival) + 0.3 * $distance + 10.0 * $uses}]
      if {$score < $best_score} {
        set best $net
        set best_score $score
      }
    }
    if {$best eq ""} continue
    dict incr tap_uses [$best getName]
    lappend late_moves [list $inst $pin $old_net $best $registers $late]
  }
  # All moves at once, then each one that left its registers no nearer the mean is taken back.
  foreach move $late_moves {
    lassign $move inst pin old_net best
    $pin disconnect
    $pin connect $best
  }
  estimate_parasitics -placement
  set late_moved 0
  set late_mean_after [late_register_mean]
  foreach move $late_moves {
    lassign $move inst pin old_net best registers late
    set after [expr {[mean_register_arrival $registers] - $late_mean_after}]
    if {abs($after) >= abs($late)} {
      $pin disconnect
      $pin connect $old_net
    } else {
      incr late_moved
      utl::info FLW 71 [format "%s: clock from %s, registers %.1f ps from the mean, %.1f ps after it before the move." \
        [$inst getName] [$best getName] $after $late]
    }
  }
  estimate_parasitics -placement
  utl::info FLW 72 "$late_found clock gates were late by more than [format %.1f $gate_window] ps, $late_moved of them take their clock higher in the tree."
}
set gate_mean [late_register_mean]
set early_gates {}
foreach inst [$design getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[clock_root $inst] ne "clk"} continue
  set registers [gated_registers $inst]
  if {![llength $registers]} continue
  set arrival [mean_register_arrival $registers]
  if {$arrival eq ""} continue
  set early [expr {$gate_mean - $arrival}]
  if {$early > $gate_window} {
    lappend early_gates [list $inst $early $registers]
  }
}
set gate_cells 0
if {[llength $early_gates]} {
  # The first gate's first cell gives the delay of one.
  lassign [lindex $early_gates 0] inst early registers
  set before [mean_register_arrival $registers]
  insert_delay_cells [$inst findITerm CLK] 1 [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_clock_delay_first
  estimate_parasitics -placement
  set cell_delay [expr {max(10.0, [mean_register_arrival $registers] - $before)}]
  set first 1
  foreach entry $early_gates {
    lassign $entry inst early registers
    set count [expr {int(round($early / $cell_delay)) - $first}]
    set first 0
    if {$count > 0} {
      insert_delay_cells [$inst findITerm CLK] $count [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_clock_delay
      incr gate_cells $count
    }
  }
  incr gate_cells
  estimate_parasitics -placement
}
utl::info FLW 51 [format "%d clock gates were early by more than %.1f ps and take %d delay cells (%.1f ps each)." \
  [llength $early_gates] $gate_window $gate_cells [expr {[llength $early_gates] ? $cell_delay : 0.0}]]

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

# LANE CLOCK BRANCH
# The lanes' clock pins were left off the built tree (see the common clock script). Their
# registers come at the pin's arrival plus the lane's insertion, and the lane insertion is most
# of the top's own, so the pins need an early branch of their own. It starts at a clock buffer
# under the clock port, runs down to the corridor above the lanes, splits to the middle of each
# pair of lanes and then to each lane's pin, which gives all four the same length. Buffers stand
# every 60 um along each segment, moved north off any macro.
set design [ord::get_db_block]
set units [$design getDbUnitsPerMicron]
set feed_master [[ord::get_db] findMaster $clock_buffer]
set feed_count 0
set feed_step [expr {60 * $units}]

proc feed_buffer {net x y {step 1000}} {
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  for {set nudge 0} {$nudge < 200 && [on_macro $x $y]} {incr nudge} {
    set y [expr {$y + $step}]
  }
  set name lane_clock_feed_$::feed_count
  incr ::feed_count
  set buffer [odb::dbInst_create $::design $::feed_master $name]
  set output [odb::dbNet_create $::design ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# A segment from x0 y0 to x1 y1, vertical first, with a buffer every feed_step and one at the end.
proc feed_segment {net x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / double($::feed_step))))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / double($stages)}]
    set vertical [expr {abs($y1 - $y0)}]
    if {$along <= $vertical} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $vertical)}]
      set y $y1
    }
    set net [feed_buffer $net $x $y]
  }
  return $net
}

set lane_pins {}
foreach entry $hard_clock_pins {
  lassign $entry pin old_net
  lassign [$pin getAvgXY] found x y
  lappend lane_pins [list $x $pin]
}
set lane_pins [lsort -real -index 0 $lane_pins]
if {[llength $lane_pins] != 4} {
  utl::error FLW 48 "[llength $lane_pins] lane clock pins found, 4 expected"
}
set root_net [[$design findBTerm clk] getNet]
set port_box [[lindex [[$design findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[[$design getCoreArea] yMax] - 2000}]
set pin_y [lindex [[lindex $lane_pins 0 1] getAvgXY] 2]
set split_y [expr {$pin_y + 8000}]
set pair_x {}
foreach {left right} [lmap entry $lane_pins {lindex $entry 0}] {
  lappend pair_x [expr {($left + $right) / 2}]
}
set centre_x [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2}]
set feed_root [feed_buffer $root_net $port_x $port_y -1000]
set trunk [feed_segment $feed_root $port_x $port_y $centre_x $split_y]
foreach pair {0 1} {
  set middle [feed_segment $trunk $centre_x $split_y [lindex $pair_x $pair] $split_y]
  foreach entry [lrange $lane_pins [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    lassign $entry x pin
    set end [feed_segment $middle [lindex $pair_x $pair] $split_y $x [expr {$pin_y + 2000}]]
    $pin connect $end
  }
}
utl::info FLW 47 "The lanes' clock branch has $feed_count buffers."
global_connect
estimate_parasitics -placement

# TOP TREE DELAY
# Where the lanes' registers still come late, the top's own tree is delayed at its root, ahead of
# every one of its sinks, while the fast corner stays inside the window.
set delay_master [[ord::get_db] findMaster $clock_delay_cell]
set top_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "lane_clock_feed_0"} continue
  lappend top_loads $iterm
}
proc late_lane {corner} {
  set worst -1e12
  foreach lane [instances_of srm_lane] {
    set worst [expr {max($worst, [lane_offset $lane $corner])}]
  }
  return $worst
}
set top_net $root_net
set window [expr {0.05 * 1111}]
proc delay_top_tree {count} {
  for {set index 0} {$index < $count} {incr index} {
    set name clock_root_delay_$::root_delays
    incr ::root_delays
    set buffer [odb::dbInst_create $::design $::delay_master $name]
    set net [odb::dbNet_create $::design ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $::top_net
    [$buffer findITerm Y] connect $net
    foreach iterm $::top_loads {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {round($::port_x) + 3000}] [expr {round($::port_y)}]
    $buffer setPlacementStatus PLACED
    set ::top_net $net
  }
  estimate_parasitics -placement
  foreach corner {slow fast} {
    set ::top_means($corner) [mean_clock_arrival clk $corner]
  }
}
# The first cell gives the delay of one, the rest go in at once, and single cells settle the end.
set root_delays 0
set late [late_lane slow]
if {$late >= $window / 4} {
  delay_top_tree 1
  set step [expr {$late - [late_lane slow]}]
  set more [expr {$step > 1.0 ? int(floor([late_lane slow] / $step)) : 0}]
  if {$more > 0} { delay_top_tree [expr {min($more, 30)}] }
  while {$root_delays < 32 && [late_lane slow] >= $window / 4 && [late_lane fast] >= -$window / 4} {
    delay_top_tree 1
  }
}
set count $root_delays
utl::info FLW 49 "The top's tree takes $count delay cells at its root."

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
    set net [odb::dbNet_create $design ${name}_net]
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
