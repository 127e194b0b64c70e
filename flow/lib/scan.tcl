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

# Registers of one clock are cut into chains by x, and each chain runs south in the west half of
# its strip and back north in the east half, so that both of its ends lie near the scan ports on
# the north edge.
proc stitch_scan_chains {chains} {
  set block [ord::get_db_block]
  foreach {clock first count} $chains {
    set flops {}
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      if {[clock_root $inst] ne $clock} continue
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
    if {[llength $flops] < $count} {
      utl::error FLW 12 "$clock has [llength $flops] scan registers for $count chains"
    }
    set flops [lsort -integer -index 1 $flops]
    set size [expr {double([llength $flops]) / $count}]
    for {set chain 0} {$chain < $count} {incr chain} {
      set strip [lrange $flops [expr {round($chain * $size)}] [expr {round(($chain + 1) * $size) - 1}]]
      set half [expr {[llength $strip] / 2}]
      set order [concat \
        [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
        [lsort -integer -index 2 [lrange $strip $half end]]]
      set order [avoid_synchronizer_tail $order]
      connect_chain [expr {$first + $chain}] $order
    }
    utl::info FLW 13 "Stitched [llength $flops] registers on $clock into $count chains from scan_in\[$first\]."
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

proc connect_chain {chain order} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties each scan output. Its tie cell goes once the port moves to the chain.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [llength [[$driver getMaster] getMTerms]] <= 3} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
}
