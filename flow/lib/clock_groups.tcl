# Clock arrival at the slow corner of every register clock pin, grouped by the nearest clock gate
# above it ("root" for the ungated tree), and of the macros' clock pins: one GROUP line each with
# count, mean, min and max in ps. scripts/clock_groups.py sums the lines up.
#   BLOCK=srm_top BUILD_DIR=DIR STAGE=4_clock [SPEF=FILE | GRT=1] HARD_VIEWS=... THREADS=1 \
#     openroad -exit -no_init -no_splash flow/lib/clock_groups.tcl
# Parasitics: the SPEF if given (both corners), else the global route's (GRT=1), else placement.
source flow/lib/openroad.tcl
set ::clock_tree_built 1
set ::slvt_allowed 1
load_stage $::env(STAGE)
if {[info exists ::env(SPEF)]} {
  foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF) }
} elseif {[info exists ::env(GRT)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set design [ord::get_db_block]
array set group_of {}
proc net_group {net} {
  global group_of
  set name [$net getName]
  if {[info exists group_of($name)]} { return $group_of($name) }
  set drv [$net getFirstOutput]
  if {$drv eq "NULL"} { set g root } else {
    set inst [$drv getInst]
    set m [[$inst getMaster] getName]
    if {[string match ICG* $m]} { set g [$inst getName] } elseif {[[$inst getMaster] isBlock]} { set g block:[$inst getName] } else {
      set in [$inst findITerm A]
      if {$in eq "NULL"} { set g other:$m } else {
        set n2 [$in getNet]
        if {$n2 eq "NULL"} { set g other } else { set g [net_group $n2] }
      }
    }
  }
  set group_of($name) $g
  return $g
}
array set sum {}; array set cnt {}; array set mn {}; array set mx {}
foreach inst [$design getInsts] {
  set master [$inst getMaster]
  foreach it [$inst getITerms] {
    set mt [$it getMTerm]
    if {[$mt getSigType] ne "CLOCK" && [$mt getName] ni {CLK clk}} continue
    set net [$it getNet]
    if {$net eq "NULL"} continue
    if {[string match ICG* [$master getName]]} continue
    set g [net_group $net]
    set pin [get_pins -quiet "[$inst getName]/[$mt getName]"]
    if {$pin eq ""} continue
    set a [get_property $pin arrival_max_rise]
    if {$a eq "" || $a eq "INF" || abs($a) > 1e6} continue
    if {[$master isBlock]} { set g "macro [$master getName]:$g" }
    if {![info exists cnt($g)]} { set cnt($g) 0; set sum($g) 0.0; set mn($g) 1e9; set mx($g) -1e9 }
    incr cnt($g); set sum($g) [expr {$sum($g)+$a}]
    if {$a < $mn($g)} { set mn($g) $a }; if {$a > $mx($g)} { set mx($g) $a }
  }
}
set rows {}
foreach g [array names cnt] { lappend rows [list $g $cnt($g) [expr {$sum($g)/$cnt($g)}] $mn($g) $mx($g)] }
foreach r [lsort -real -index 2 $rows] { puts [format "GROUP %-60s %6d mean %7.1f min %7.1f max %7.1f" {*}$r] }
