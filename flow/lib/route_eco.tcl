source flow/lib/openroad.tcl

# Repair on the routed database: slew and hold are repaired on the extracted wires, the new and
# resized cells are legalised with every other cell locked, the wires of each net that they change
# are removed, and only those nets are routed again, globally and then in detail. The lane's ECO
# stage reads it: there a few hundred nets change. At the top, on top_route_1 (run top_eco_1), its
# 8,722 buffers changed 18,134 nets, whose detailed route had 21,192 violations at 40% of its
# first iteration and stopped there on DRT-1231 (a scan-enable pin with no access point), so no
# later stage of the top reads it.
set ::slvt_allowed 1
set ::clock_tree_built 1
load_stage 5_2_route
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set design [ord::get_db_block]

# EXTRACTED PARASITICS
# Extracted in a session of its own (flow/lib/extract.tcl), since extraction drops the router's
# patches from the database that it runs on. A net that repair changes takes a placement estimate
# until it is routed again.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
# Port budgets count from a register near the tree's mean arrival, which the constraints choose
# when they are read, so they are read again on the extracted wires, as sign-off reads them. On
# the estimate's wires they chose another register and read the lane's feed input hold 23 ps
# better than sign-off (lane_route_9).
read_constraints
unset_case_analysis [get_ports {scan_en test_mode}]
report_stage 5_2_repair_before spef

# CELLS AND NETS BEFORE
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$design getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before [dict create]
foreach net [$design getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# REPAIR
if {![info exists eco_hold_buffer_percent]} { set eco_hold_buffer_percent 30 }
# At the top the incremental route was still in its congestion iterations (the router's default
# of 50) after about 50 minutes (run top_eco_1). A block bounds them (eco_congestion_iterations)
# and leaves the overflow to the detailed route.
if {![info exists eco_congestion_iterations]} { set eco_congestion_iterations 50 }
global_route -start_incremental -congestion_iterations $eco_congestion_iterations -allow_congestion
# The lane repairs hold alone, to a small margin (ECO_REPAIR_DESIGN=0, ECO_HOLD_MARGIN), which it
# needs, with the fewest new cells.
set eco_hold_margin $hold_margin
if {[info exists ::env(ECO_HOLD_MARGIN)]} { set eco_hold_margin $::env(ECO_HOLD_MARGIN) }
if {![info exists ::env(ECO_REPAIR_DESIGN)] || $::env(ECO_REPAIR_DESIGN)} {
  repair_design -slew_margin 20 -cap_margin 10
}
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffer_percent

# LEGALISATION
# Only the new and the resized cells move: every other placed cell is locked around the placer.
set locked {}
set changed_cells {}
foreach inst [$design getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed_cells $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# CHANGED NETS
# A net is routed again when its pins changed, or when one of its cells was resized or moved.
set changed_nets [dict create]
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] $net }
  }
}
foreach inst [$design getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 1] eq [$inst getLocation]} continue
  lappend changed_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] $net }
  }
}
foreach net [$design getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set changed_nets $name $net
  }
}
set destroyed 0
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set removed 0
dict for {name pins} $nets_before {
  if {[$design findNet $name] eq "NULL"} { incr removed }
}
utl::info FLW 70 [format "ECO: %d new or changed cells, %d nets to route again (%d wires removed), %d nets removed." \
  [llength $changed_cells] [dict size $changed_nets] $destroyed $removed]
check_placement -verbose

# ROUTE AGAIN
global_route -end_incremental -congestion_iterations $eco_congestion_iterations -allow_congestion \
  -congestion_report_file $report_dir/5_2_repair_congestion.rpt
if {![info exists droute_end_iter]} { set droute_end_iter 64 }
# The router can stop on a pin without an access point, on a net that the repair did not touch
# (DRT-1231). That net's wire is removed as well, the net is routed again globally, and the
# detailed route starts over, at most four times. In the lane (lane_route_9) it stopped on the
# same SE pin of an egress register, far from every new cell, with 277 new cells and with 35, and
# again after that net was routed anew, so this does not yet get the lane's repair through.
proc route_changed_nets {} {
  utl::redirectStringBegin
  set failed [catch {detailed_route -droute_end_iter $::droute_end_iter -output_drc $::report_dir/5_2_repair_drc.rpt \
    -verbose 1} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {!$failed} { return "" }
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log found pin]} {
    error $message
  }
  return $pin
}
for {set attempt 1} {1} {incr attempt} {
  set pin [route_changed_nets]
  if {$pin eq ""} break
  if {$attempt == 4} {
    utl::error FLW 86 "Detailed route stopped again on a pin without access point: $pin."
  }
  regexp {^(.*)/([^/]+)$} $pin found inst_name mterm_name
  set net [[[$design findInst $inst_name] findITerm $mterm_name] getNet]
  utl::warn FLW 85 "Pin $pin has no access point; net [$net getName] is routed again (attempt $attempt)."
  global_route -start_incremental -congestion_iterations $eco_congestion_iterations -allow_congestion
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -congestion_iterations $eco_congestion_iterations -allow_congestion
}
check_antennas -report_file $report_dir/5_2_repair_antennas.rpt

save_stage 5_2_repair
