# SCAN FLOP SWAP
# Yosys maps every register to DFFHQN. Each one is replaced by the SDFH of the same drive, which
# has the same inverted output, so the function is unchanged while scan_en is low.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFFLQN|DFFASRHQN|DHL|DLL)} $name]} {
      utl::error FLW 10 "[$inst getName] is a $name, which has no scan twin"
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable
    incr swapped
  }
  utl::info FLW 11 "Swapped $swapped registers to scan flops."
}

# CHAIN STITCHING
# The clock port behind a register, through clock gates and buffers.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
}

# The clock gate that a register sits behind, through buffers, or "" on the ungated tree.
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Orders the registers of one group in serpentine strips, starting from the strip and the end
# nearest to x y. Returns the order and the point where it ends.
proc serpentine {flops x y} {
  set strip_height 10800
  set ys [lmap entry $flops {lindex $entry 2}]
  set xs [lmap entry $flops {lindex $entry 1}]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set strips [dict create]
  foreach entry $flops {
    dict lappend strips [expr {([lindex $entry 2] - $y0) / $strip_height}] $entry
  }
  set rows [lsort -integer [dict keys $strips]]
  if {abs($y - $y1) < abs($y - $y0)} { set rows [lreverse $rows] }
  set eastward [expr {abs($x - $x0) <= abs($x - $x1)}]
  set order {}
  foreach row $rows {
    set strip [lsort -integer -index 1 [dict get $strips $row]]
    if {!$eastward} { set strip [lreverse $strip] }
    lappend order {*}$strip
    set eastward [expr {!$eastward}]
  }
  return [list $order {*}[lrange [lindex $order end] 1 2]]
}

# Registers of one clock are grouped by the clock gate that they sit behind. The groups
# follow one another nearest first from the scan ports, each in serpentine strips, and the
# sequence is cut into chains of equal length. A shift path then joins two branches only where
# one group ends, because shift paths between leaves of different clock gates need large hold
# repair once the tree is built.
proc stitch_scan_chains {chains} {
  set block [ord::get_db_block]
  foreach {clock first count} $chains {
    set groups [dict create]
    set total 0
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      if {[clock_root $inst] ne $clock} continue
      lassign [$inst getLocation] x y
      dict lappend groups [clock_gate_of $inst] [list $inst $x $y]
      incr total
    }
    if {$total < $count} {
      utl::error FLW 12 "$clock has $total scan registers for $count chains"
    }

    set box [[lindex [[$block findBTerm "scan_in\[$first\]"] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sequence {}
    while {[dict size $groups]} {
      set nearest ""
      set nearest_distance 1e18
      dict for {name flops} $groups {
        set cx 0.0
        set cy 0.0
        foreach entry $flops {
          set cx [expr {$cx + [lindex $entry 1]}]
          set cy [expr {$cy + [lindex $entry 2]}]
        }
        set distance [expr {abs($cx / [llength $flops] - $x) + abs($cy / [llength $flops] - $y)}]
        if {$distance < $nearest_distance} {
          set nearest $name
          set nearest_distance $distance
        }
      }
      lassign [serpentine [dict get $groups $nearest] $x $y] order x y
      lappend sequence {*}$order
      dict unset groups $nearest
    }

    set size [expr {double($total) / $count}]
    for {set chain 0} {$chain < $count} {incr chain} {
      set order [lrange $sequence [expr {round($chain * $size)}] [expr {round(($chain + 1) * $size) - 1}]]
      set order [avoid_synchronizer_tail $order]
      connect_chain [expr {$first + $chain}] $order
    }
    utl::info FLW 13 "Stitched $total registers on $clock into $count chains from scan_in\[$first\]."
    if {[info exists ::scan_pins_at_chain_ends] && $::scan_pins_at_chain_ends} {
      for {set chain $first} {$chain < $first + $count} {incr chain} {
        move_scan_pins $chain
      }
    }
  }
}

# SCAN PINS AT THE CHAIN ENDS
# The chains are cut from one sequence that runs across the die, so most of them start and end
# far from scan ports that stand together. Their ports are timed at the edge's budget in the
# functional mode too, and from ports at the west end the top's chains missed it by up to 80 ps
# after the clock tree (scan_out[22] from a register above lane 3, run top_clock_8). Where a block
# sets scan_pins_at_chain_ends, each chain's ports move along the north edge, on M5, to the free
# place nearest above its first and its last register, with their port buffers.
proc move_scan_pins {chain} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  set moving [list $input $output]

  # Registers at the two ends of the chain, behind the ports' buffers.
  set first ""
  set net [$input getNet]
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { set first [$iterm getInst] }
  }
  set last ""
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set last [$iterm getInst]
    if {[string match BUF* [[$last getMaster] getName]]} {
      foreach driver [[[$last findITerm A] getNet] getITerms] {
        if {[$driver isOutputSignal]} { set last [$driver getInst] }
      }
    }
  }
  if {$first eq "" || $last eq ""} {
    utl::error FLW 15 "chain $chain has no register at one of its ends"
  }

  # Pins already on the north edge, in DBU along x.
  set taken {}
  foreach bterm [$block getBTerms] {
    if {$bterm in $moving} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box yMax] == [$die yMax]} { lappend taken [expr {([$box xMin] + [$box xMax]) / 2}] }
    }
  }
  set pitch 96
  set width [[[ord::get_db_tech] findLayer M5] getWidth]
  foreach bterm $moving inst [list $first $last] {
    lassign [$inst getLocation] want_x want_y
    set want_x [expr {min(max($want_x, [$core xMin] + 2000), [$core xMax] - 2000)}]
    set base [expr {(($want_x - 12) / 48) * 48 + 12}]
    set x $base
    for {set step 0} {$step < 2000} {incr step} {
      set x [expr {$base + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $pitch}]
      set clear 1
      foreach other $taken {
        if {abs($other - $x) < $pitch} { set clear 0; break }
      }
      if {$clear} break
    }
    lappend taken $x
    place_pin -pin_name [$bterm getName] -layer M5 -location [list [expr {$x / 1000.0}] \
      [expr {[$die yMax] / 1000.0}]] -pin_size [list [expr {$width / 1000.0}] 0.192] \
      -force_to_die_boundary
    # The port's buffer follows its pin.
    foreach iterm [[$bterm getNet] getITerms] {
      set buffer [$iterm getInst]
      if {[string match BUF* [[$buffer getMaster] getName]]} {
        $buffer setLocation [expr {min(max($x, [$core xMin] + 1000), [$core xMax] - 1000)}] \
          [expr {[$core yMax] - 1000}]
      }
    }
  }
}

# A synchronizer's first stage may go metastable, so it never ends a chain.
proc avoid_synchronizer_tail {order} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $::synchronizer_first_stage [[lindex $order $index 0] getName]]} break
  }
  if {$index < 0} {
    utl::error FLW 14 "a chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set keep [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $keep
  }
  return $order
}

# The RTL leaves the scan inputs unread, so buffer_ports gives them no buffer. Each chain
# starts behind a buffer of its own at the port's pin, like any other input.
proc scan_input_net {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^input\d+$} [[$iterm getInst] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  lassign $::buffer_cell cell input_pin output_pin
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "input_scan_$chain"]
  set output [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm $input_pin] connect $net
  [$buffer findITerm $output_pin] connect $output
  set pin [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + 1000), [$core xMax] - 1000)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

proc connect_chain {chain order} {
  set block [ord::get_db_block]
  set previous [scan_input_net $chain]
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties each scan output, through the port's buffer once ports are buffered. The chain
  # end takes the tie's place, so the port keeps its buffer and its net has one driver.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer ne ""} {
    set input [$buffer findITerm A]
    set tied [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set tied $net
    $port disconnect
    $port connect $previous
  }
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
}
