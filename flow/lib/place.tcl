source flow/lib/openroad.tcl
source flow/lib/scan.tcl

load_stage 2_floorplan
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# TIE CELLS AND PORT BUFFERS
# Ties come after the power grid, which checks every placed cell, and before global placement,
# which places them beside their loads.
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell pin
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$pin
}

# Every port gets a buffer, those wired to a hardened block's pin too: sign-off reads the block
# through its timing model, in which the block's own port buffer is not seen.
buffer_ports

# GLOBAL PLACEMENT
# In its skip-io mode, which leaves the pins' nets out, the placer runs none of its timing-driven
# or routability-driven iterations, whatever the flags ask (no log holds a timing-driven
# iteration). Both were tried at the top (run top_place_5). Timing-driven placement left, after
# the clock tree, hold repair with 19 buffers in a row on ingress inputs, setup at -132.6 ps
# against -80.0 and 4,241 overflow in the diagnostic global route against 2,254.
# Routability-driven placement spread the logic over the whole band and missed setup by 651 ps
# at placement. The flow keeps the skip-io mode.
global_placement -skip_io -density $place_density -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

# PORT BUFFERS TO THEIR PINS
# The placer may leave a port's buffer anywhere between its pin and its register, since both
# wires weigh alike, and repair then leaves the wire to the pin unbuffered. Each port buffer
# is moved next to its pin, so the long wire is the register's, where repair can buffer it.
set design [ord::get_db_block]
set core [$design getCoreArea]
set inset 1000
foreach bterm [$design getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$bterm getBPins]] == 0} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(input|output)\d+$} [$inst getName]]} continue
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    $inst setLocation $x $y
  }
}

# CLOCK GATES AT THEIR REGISTERS
# The placer pulls a clock gate toward the logic of its enable, and the tree then builds the gated
# subtree from wherever the gate stands, away from the rest of the tree's leaves. A block may move
# each gate to the median point of the registers that it clocks (gates_at_registers), and
# legalization then finds it a site there.
if {[info exists gates_at_registers] && $gates_at_registers} {
  set gates_moved 0
  foreach inst [$design getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    set middle [expr {[llength $xs] / 2}]
    $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
    incr gates_moved
  }
  utl::info FLW 80 "$gates_moved clock gates moved to the median point of their registers."
}

# SCAN CHAINS
# Chains are stitched once the registers have locations, before repair sizes their nets.
stitch_scan_chains $scan_chains

# REPAIR
estimate_parasitics -placement
# The abstracts of hardened blocks give their input pins no slew limit, so a wire from a port at the
# north edge to a lane would stay unbuffered. Wires are cut at the block's max_wire_length.
repair_design -max_wire_length $max_wire_length
repair_timing -setup -skip_last_gasp

# LEGALIZATION
# No optimize_mirroring: from one placement it flipped a different few registers in each of two
# runs at the same thread count, and every later stage follows such a flip (run top_repeat_1).
detailed_placement
global_connect

# CHECKS
# The stage fails on an illegal placement, an unconstrained endpoint or a floating supply pin.
check_placement -verbose
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [utl::redirectStringEnd]
puts -nonewline $setup_log
if {[string trim $setup_log] ne ""} {
  utl::error FLW 30 "check_setup is not clean"
}
set core [[ord::get_db_block] getCoreArea]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 31 "macro [$inst getName] is not fixed inside the core"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 32 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}

save_stage 3_place
report_stage 3_place
