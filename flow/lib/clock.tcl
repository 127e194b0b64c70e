source flow/lib/openroad.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl

set ::slvt_allowed 1
load_stage 3_place
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set design [ord::get_db_block]

# CLOCK WIRES
# The tree's long wires run on M4 to M6, whose resistance is well under the platform's estimate
# for clock wires, so the builder sizes it for M5.
if {![info exists wire_rc_clock]} {
  set_wire_rc -clock -layer M5
}

# Placement marks nets from a port straight to a macro as don't touch, the clock roots among them.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    [[$design findBTerm [get_full_name $source]] getNet] setDoNotTouch 0
  }
}

# SRAM CLOCK PINS
# The builder would give the SRAMs a macro tree of their own and clock them far from the
# registers around them, so their clock pins leave the net now and join the register tree after.
set sram_pins {}
foreach inst [$design getInsts] {
  if {[[$inst getMaster] getName] ni $block_macros} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend sram_pins $iterm
      $iterm disconnect
    }
  }
}

# HARD BLOCK CLOCK PINS
# The builder would also put the hardened blocks' clock pins, with the clock gates, on that macro
# tree and delay the whole register tree to the blocks' insertion delay, which leaves the gated
# registers hundreds of picoseconds early. The blocks' pins leave the net too, and the block's own
# clock script joins them to the built tree at the arrival that their insertion delay calls for.
set hard_clock_pins {}
foreach inst [$design getInsts] {
  if {[[$inst getMaster] getName] ni $block_hard_views} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} continue
    lappend hard_clock_pins [list $iterm $net]
    $iterm disconnect
  }
}

# TREE
# A block may keep the non-default rule to the tree's root (clock_ndr), since the global router
# takes rules off congested clock nets one at a time and begins its iterations again for each.
set tree_args {}
if {[info exists clock_ndr]} { lappend tree_args -apply_ndr $clock_ndr }
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] -sink_clustering_enable \
  -repair_clock_nets {*}$tree_args

# BUFFERS ACROSS MACROS
# Where a branching point falls on an SRAM, the builder moves its buffer to the nearest free edge,
# which can be the far side from its loads. The net then crosses the SRAM on M6 alone or detours
# around it, and global routing read 1 ns of slew on such leaves. Each such buffer, with the dummy
# loads beside it, goes to the middle of its loads where that lies clear of every macro.
set macro_boxes {}
set halo [expr {round($macro_halo * 1000)}]
foreach inst [$design getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc on_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}
proc crosses_macro {x0 y0 x1 y1} {
  for {set step 1} {$step < 40} {incr step} {
    if {[on_macro [expr {$x0 + ($x1 - $x0) * $step / 40.0}] [expr {$y0 + ($y1 - $y0) * $step / 40.0}]]} {
      return 1
    }
  }
  return 0
}
set moved 0
foreach pass {1 2} {
  foreach inst [$design getInsts] {
    if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    set loads {}
    set dummies {}
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[string match clkload* [[$iterm getInst] getName]]} {
        lappend dummies [$iterm getInst]
      } else {
        lappend loads [lrange [$iterm getAvgXY] 1 2]
      }
    }
    if {![llength $loads]} continue
    set cx [expr {[tcl::mathop::+ {*}[lmap point $loads {lindex $point 0}]] / [llength $loads]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $loads {lindex $point 1}]] / [llength $loads]}]
    lassign [$inst getLocation] x y
    if {[on_macro $cx $cy] || ![crosses_macro $x $y $cx $cy]} continue
    set dx [expr {round($cx) - $x}]
    set dy [expr {round($cy) - $y}]
    foreach item [concat [list $inst] $dummies] {
      lassign [$item getLocation] item_x item_y
      $item setLocation [expr {$item_x + $dx}] [expr {$item_y + $dy}]
    }
    incr moved
  }
}
utl::info FLW 46 "$moved clock buffers moved to the side of the macro where their loads are."

# STRAY SINKS
# Sink clustering can leave a register on a leaf whose buffer stands 40 to 66 um away, a few um
# from another leaf of the same clock gate (run lane_route_4: 47 such sinks in the lane, one of
# them at 108 ps of slew at TT in sign-off). Each sink farther than stray_distance from its
# leaf's buffer moves to the leaf of the same source whose buffer is nearest, where that is less
# than half as far. Leaves of one source stand at one level of its balanced tree, so the sink's
# clock is the same gated clock, at about the same arrival.
set stray_distance [expr {35 * [$design getDbUnitsPerMicron]}]
proc tree_buffer {inst} { return [regexp {^(clkbuf|delaybuf|clkload)_?} [$inst getName]] }
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc clock_source {net} {
  while 1 {
    set driver [clock_driver $net]
    if {$driver eq "" || ![tree_buffer $driver]} { return [$net getName] }
    set net [[$driver findITerm A] getNet]
  }
}
set leaves_by_source [dict create]
foreach inst [$design getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![tree_buffer [$iterm getInst]]} {
      dict lappend leaves_by_source [clock_source $net] [list $net {*}[$inst getLocation]]
      break
    }
  }
}
set strays 0
dict for {source leaves} $leaves_by_source {
  set moves {}
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [tree_buffer [$iterm getInst]]} continue
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$distance <= $stray_distance} continue
      set best ""
      set best_distance $distance
      foreach other $leaves {
        lassign $other other_net other_x other_y
        set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other_distance < $best_distance} {
          set best $other_net
          set best_distance $other_distance
        }
      }
      if {$best ne "" && 2 * $best_distance < $distance} {
        lappend moves [list $iterm $best]
      }
    }
  }
  foreach move $moves {
    lassign $move iterm net
    $iterm disconnect
    $iterm connect $net
    incr strays
  }
}
utl::info FLW 54 "$strays stray clock sinks moved to the nearest leaf of their clock source."

# Each SRAM clock pin joins the ungated leaf net whose driver is nearest to it.
set leaves {}
foreach inst [$design getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  foreach load [$net getITerms] {
    if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
      if {[clock_gate_of [$load getInst]] eq ""} {
        lappend leaves [list $net {*}[$inst getLocation]]
      }
      break
    }
  }
}
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 40 "[[$iterm getInst] getName] clock joins [$best getName]."
}

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the built tree's mean arrival, so the constraints are read again.
# Scan enable and test mode are left free here, so that shift paths get hold repair too.
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $report_dir/4_clock_latency_built.rpt

# BLOCK CLOCKS
if {[file exists flow/$block/clock.tcl]} {
  source flow/$block/clock.tcl
}

# TIMING REPAIR
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

save_stage 4_clock
report_stage 4_clock
report_clock_skew > $report_dir/4_clock_skew.rpt
report_clock_latency -include_internal_latency > $report_dir/4_clock_latency.rpt
