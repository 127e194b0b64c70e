source flow/lib/openroad.tcl

set ::slvt_allowed 1
set ::clock_tree_built 1
# The routed database, the lane's database after hold buffers and a route of the changed nets
# (ECO_SOURCE=5_2_repair), or the change revision's routed lane (ECO_SOURCE=5_2_functional).
set source_stage 5_2_route
if {[info exists ::env(ECO_SOURCE)]} { set source_stage $::env(ECO_SOURCE) }
load_stage $source_stage
set design [ord::get_db_block]

# EXTRACTED PARASITICS
# The last misses are repaired as sign-off sees them, on the routed wires, extracted in a session
# of its own (flow/lib/extract.tcl), since extraction drops the router's patches.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_3_eco_before.spef
}
# Port budgets count from a register near the tree's mean arrival, which the constraints choose
# when they are read, so they are read again on the extracted wires, as sign-off reads them. On
# the estimate's wires they chose another register and read the lane's feed input hold 23 ps
# better than sign-off (lane_route_9).
read_constraints
report_stage 5_3_eco_before spef

# THRESHOLD SWAP
# A cell and its other threshold flavour share one layout but for the implant, so a swap needs no
# new placement or routing. A buffer or a resize would need a detailed route of the changed nets,
# which blew up on this database (runs lane_route_2 and lane_route_3). Cells on setup misses go to
# SLVT, one pass at a time, and a swap that leaves a hold miss at the fast corner is taken back.
# Cells on hold misses go back to LVT where the setup slack through them allows.
proc flavour {master vt} {
  return [regsub {_ASAP7_75t_(L|SL)$} $master "_ASAP7_75t_$vt"]
}

proc cells_on_paths {delay corner} {
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max 0.0] {
    foreach pin [[$path_end path] pins] {
      foreach cell [get_cells -quiet -of_objects $pin] {
        dict set cells [get_full_name $cell] $cell
      }
    }
  }
  return $cells
}

proc swap_cells {cells from to} {
  set swapped {}
  dict for {name cell} $cells {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_$from $master]} continue
    if {[string match ICG* $master] || [string match *DFF* $master] || [string match SDF* $master]} continue
    set target [get_lib_cells -quiet */[flavour $master $to]]
    if {$target eq ""} continue
    replace_cell $cell [lindex $target 0]
    lappend swapped [list $cell $master]
  }
  return $swapped
}

proc worst {delay corner} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
}

set setup_swaps 0
set taken_back 0
for {set pass 0} {$pass < 6} {incr pass} {
  set cells [cells_on_paths max slow]
  if {![dict size $cells]} break
  set swapped [swap_cells $cells L SL]
  if {![llength $swapped]} break
  # Hold misses that the swaps made are taken back cell by cell.
  set hold_cells [cells_on_paths min fast]
  foreach entry $swapped {
    lassign $entry cell master
    if {[dict exists $hold_cells [get_full_name $cell]]} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      incr taken_back
    } else {
      incr setup_swaps
    }
  }
  utl::info FLW 52 [format "Threshold pass %d: setup %.1f ps, hold %.1f ps." $pass [worst max slow] [worst min fast]]
}

set hold_swaps 0
set setup_floor [expr {min(0.0, [worst max slow])}]
dict for {name cell} [cells_on_paths min fast] {
  set swapped [swap_cells [dict create $name $cell] SL L]
  if {![llength $swapped]} continue
  if {[worst max slow] < $setup_floor} {
    replace_cell $cell [lindex [get_lib_cells */[lindex $swapped 0 1]] 0]
  } else {
    incr hold_swaps
  }
}
utl::info FLW 53 "$setup_swaps cells to SLVT for setup ($taken_back taken back for hold), $hold_swaps to LVT for hold."

# SLEW
# A pin over the slew limit at the end of a long routed wire (lane_route_7: 340.5 ps behind a
# port buffer, against 320) takes a stronger driver. A larger cell would move pins and need a new
# route, so the driver goes to SLVT, which keeps footprint and pins. A swap is taken back when it
# does not bring the slew down or leaves a cell on a hold miss at the fast corner.
proc slew_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set report [utl::redirectStringEnd]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

proc pin_slew {pin} {
  return [get_property $pin slew_max]
}

set slew_pins [slew_violators]
set slew_swaps 0
set slew_kept 0
set drivers [dict create]
foreach name $slew_pins {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 61 "Slew report names a pin that the netlist lacks: $name"
  }
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict lappend drivers [get_full_name $driver] $pin
    }
  }
}
set tried {}
dict for {driver_name loads} $drivers {
  set cell [get_cells -of_objects [sta::find_pin $driver_name]]
  set before [tcl::mathfunc::max {*}[lmap pin $loads {pin_slew $pin}]]
  set swapped [swap_cells [dict create [get_full_name $cell] $cell] L SL]
  if {[llength $swapped]} {
    lappend tried [list $cell [lindex $swapped 0 1] $loads $before]
  }
}
set hold_cells [cells_on_paths min fast]
foreach entry $tried {
  lassign $entry cell master loads before
  incr slew_swaps
  set after [tcl::mathfunc::max {*}[lmap pin $loads {pin_slew $pin}]]
  if {$after >= $before || [dict exists $hold_cells [get_full_name $cell]]} {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
  } else {
    incr slew_kept
  }
}
utl::info FLW 62 [format "%d pins over the slew limit, %d drivers tried at SLVT, %d kept; %d pins over after." \
  [llength $slew_pins] $slew_swaps $slew_kept [llength [slew_violators]]]
# HOLD FROM THE CLOCK SIDE
# A hold miss can hold no cell to slow down: in lane_route_10 an input port's hold buffer and
# port buffer led straight into a feed skid register whose leaf buffer clocked it 51 ps after the
# register that the port budgets count from (-0.4 ps at FF). A clock buffer on such a register's
# path goes to SLVT, on the same layout, which clocks its sinks earlier: the leaf first, then the
# buffers above it. The final stage and sign-off choose their own reference register for the port
# budgets, and read such a path up to 1 ps worse than this stage (lane_route_11), so endpoints
# within hold_margin of zero are taken too. A swap stays only where its endpoint gains, the worst
# hold does not fall and setup stays as it was or above zero.
set hold_margin 2.0
set clock_levels 3
# The change revision's lane keeps the base's clock tree, cell for cell (ECO_CLOCK_SWAPS=0).
set clock_swaps 1
if {[info exists ::env(ECO_CLOCK_SWAPS)]} { set clock_swaps $::env(ECO_CLOCK_SWAPS) }

proc endpoint_hold {pin} {
  set path_end [lindex [find_timing_paths -path_delay min -corner fast -to $pin] 0]
  return [get_property $path_end slack]
}

# clock buffers that drive a register's clock pin, nearest first
proc clock_buffers {register levels} {
  set found {}
  set pin [get_pins -quiet [get_full_name $register]/CLK]
  for {set level 0} {$level < $levels && $pin ne ""} {incr level} {
    set driver [lindex [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} break
    set buffer [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $buffer ref_name]]} break
    lappend found $buffer
    set pin [get_pins -quiet [get_full_name $buffer]/A]
  }
  return $found
}

set leaf_swaps 0
for {set pass 0} {$clock_swaps && $pass < 4} {incr pass} {
  set changed 0
  set tried [dict create]
  foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 200 \
    -endpoint_path_count 1 -slack_max $hold_margin] {
    set endpoint [get_property $path_end endpoint]
    set register [get_cells -of_objects $endpoint]
    foreach buffer [clock_buffers $register $clock_levels] {
      set name [get_full_name $buffer]
      set master [get_property $buffer ref_name]
      if {[dict exists $tried $name] || ![string match BUF*_ASAP7_75t_L $master]} continue
      dict set tried $name 1
      set endpoint_before [endpoint_hold $endpoint]
      if {$endpoint_before >= $hold_margin} break
      set hold_before [worst min fast]
      set setup_floor [expr {min(0.0, [worst max slow])}]
      replace_cell $buffer [lindex [get_lib_cells */[flavour $master SL]] 0]
      if {[endpoint_hold $endpoint] > $endpoint_before && [worst min fast] >= $hold_before
          && [worst max slow] >= $setup_floor} {
        incr leaf_swaps
        set changed 1
      } else {
        replace_cell $buffer [lindex [get_lib_cells */$master] 0]
      }
    }
  }
  if {!$changed} break
}
utl::info FLW 63 [format "%d clock buffers to SLVT for hold; hold %.1f ps, setup %.1f ps." \
  $leaf_swaps [worst min fast] [worst max slow]]
report_stage 5_3_eco spef

save_stage 5_3_eco
