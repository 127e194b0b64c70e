# EGRESS BRANCH
# The egress registers stand at the south edge, farthest from the clock pin, and their port
# budget leaves little room for insertion delay. They leave the balanced tree for a branch of
# their own, one buffer from the clock root, placed among them. A register behind a clock gate
# keeps its gate, and the gate moves to the branch instead.
set egress {}
foreach bterm [$design getBTerms] {
  if {[string match egr_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
    lappend egress {*}[registers_on [$bterm getNet] drivers]
  }
}
set sinks {}
foreach inst [lsort -unique $egress] {
  set gate [clock_gate_above [[$inst findITerm CLK] getNet]]
  lappend sinks [expr {$gate eq "" ? $inst : $gate}]
}
set egress [lsort -unique $sinks]
set x 0
set y 0
foreach inst $egress {
  lassign [$inst getLocation] inst_x inst_y
  incr x $inst_x
  incr y $inst_y
}
set root [[$design findBTerm clk] getNet]
set branch_net [odb::dbNet_create $design clknet_egress]
$branch_net setSigType CLOCK
set branch [odb::dbInst_create $design [[ord::get_db] findMaster [lindex $clock_buffers 0]] clkbuf_egress]
[$branch findITerm A] connect $root
[$branch findITerm Y] connect $branch_net
$branch setLocation [expr {$x / [llength $egress]}] [expr {$y / [llength $egress]}]
$branch setPlacementStatus PLACED
foreach inst $egress {
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $branch_net
}
utl::info FLW 41 "[llength $egress] egress registers and clock gates moved to clkbuf_egress."
