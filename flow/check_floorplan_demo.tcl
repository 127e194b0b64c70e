source flow/lib/platform.tcl
source flow/lib/scan.tcl

# A copy of the placed lane with three faults that flow/check_floorplan.tcl must report: a
# register moved into another clock gate's run, another chain cut from its scan output, and a
# staging SRAM flipped to MX.
read_db $::env(ODB)
set block [ord::get_db_block]

# Next register on a chain and the SI pin that it takes, through the buffers that the placer's
# repair puts on long scan nets.
proc next_on_chain {net} {
  if {$net eq "NULL" || $net eq ""} { return "" }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [next_on_chain [[$inst findITerm Y] getNet]]
    }
  }
  return ""
}

# First net of a chain, behind the scan input's port buffer.
proc chain_start {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# CLOCK GATE RUN
# The first chain that crosses between clock gate groups has its second register moved behind a
# register of another group further down.
set host ""
for {set chain 0} {$chain < 4 && $host eq ""} {incr chain} {
  set order {}
  set net [chain_start $block $chain]
  while {[set inst [next_on_chain $net]] ne ""} {
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $order] < 5} { continue }
  set moved [lindex $order 1]
  set group [clock_gate_of $moved]
  foreach inst [lrange $order 3 end-1] {
    if {[clock_gate_of $inst] ne $group} {
      set host $inst
      break
    }
  }
}
if {$host eq ""} {
  puts "DEMO ERROR: no chain crosses between clock gate groups"
  exit 1
}
set after [next_on_chain [[$host findITerm QN] getNet]]
set follower [lindex $order 2]
set before_net [[$moved findITerm SI] getNet]
[$follower findITerm SI] disconnect
[$follower findITerm SI] connect $before_net
[$moved findITerm SI] disconnect
[$moved findITerm SI] connect [[$host findITerm QN] getNet]
[$after findITerm SI] disconnect
[$after findITerm SI] connect [[$moved findITerm QN] getNet]
puts "DEMO: [$moved getName] moved behind [$host getName]"

# CUT CHAIN
set cut [expr {$chain % 4}]
[$block findBTerm "scan_out\[$cut\]"] disconnect
puts "DEMO: scan_out\[$cut\] disconnected"

# MACRO
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
    puts "DEMO: [$inst getName] flipped to MX"
    break
  }
}

write_db $::env(OUT)
