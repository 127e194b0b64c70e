source flow/lib/openroad.tcl
source flow/lib/scan.tcl

# The base revision's routed lane is read from its own build folder and never written: every
# result of this stage goes to the change revision's folder.
set ::slvt_allowed 1
set ::clock_tree_built 1
set base_dir $::env(ECO_BASE_DIR)
read_timing_views
read_db $base_dir/6_final.odb
read_constraints
set_block_wire_rc
set_dont_use $::dont_use_cells
# Scan enable and test mode stay free, so that the new shift paths get hold repair too.
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set design [ord::get_db_block]

# EXTRACTED PARASITICS
# Nets that the patch changes take a placement estimate until they are routed again.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $base_dir/6_final.spef
}
read_constraints
unset_case_analysis [get_ports {scan_en test_mode}]
report_stage 5_2_functional_before spef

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

remove_fillers
set cells_before [dict create]
foreach inst [$design getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before [dict create]
foreach net [$design getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}
global_route -start_incremental -allow_congestion

# NAMES
# Verilog escaped names keep their brackets escaped in the database.
proc find_object {kind name} {
  set block [ord::get_db_block]
  set found [$block find$kind $name]
  if {$found eq "NULL"} {
    set found [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  if {$found eq "NULL"} {
    utl::error FLW 90 "The patch names [string tolower $kind] $name, which the routed lane lacks."
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The cell pin or input port behind a net, through the buffers that repair and hold fixing add.
proc logical_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# PATCH
set patch_lines {}
set handle [open $::env(ECO_PATCH)]
while {[gets $handle line] >= 0} {
  if {[string trim $line] ne ""} { lappend patch_lines $line }
}
close $handle

# New cells drive nets of their own names. Base nets are read where the routed lane has them,
# and an input port is read behind its buffer, since every port must drive one.
set new_nets [dict create]
foreach line $patch_lines {
  foreach word [lrange $line 3 end] {
    lassign [split $word =] pin name
    if {[string match eco_* $name] && ![dict exists $new_nets $name]} {
      dict set new_nets $name [odb::dbNet_create $design $name]
    }
  }
}

set port_buffers 0
proc read_net {name} {
  global new_nets design port_buffers
  if {[dict exists $new_nets $name]} { return [dict get $new_nets $name] }
  set net [find_object Net $name]
  set bterms [$net getBTerms]
  if {![llength $bterms] || [[lindex $bterms 0] getIoType] ne "INPUT"} { return $net }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  # An input that the base leaves unread gets its buffer at the pin.
  set bterm [lindex $bterms 0]
  lassign $::buffer_cell master input_pin output_pin
  set label [regsub -all {\W} [$bterm getName] {}]
  set buffer [odb::dbInst_create $design [[ord::get_db] findMaster $master] eco_input_$label]
  set output [odb::dbNet_create $design eco_input_${label}_net]
  [$buffer findITerm $input_pin] connect $net
  [$buffer findITerm $output_pin] connect $output
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$design getCoreArea]
  $buffer setLocation [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + 1000), [$core xMax] - 1000)}] \
    [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 1000)}]
  $buffer setPlacementStatus PLACED
  incr port_buffers
  dict set new_nets $name $output
  return $output
}

# Registers become the scan flop of their drive, as the flow swaps every register.
set registers {}
set clock_of [dict create]
foreach line $patch_lines {
  set words [regexp -inline -all {\S+} $line]
  lassign $words kind name master
  if {$kind ni {cell flop}} continue
  if {$kind eq "flop"} {
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master found drive vt
    set master SDFHx${drive}_ASAP7_75t_$vt
  }
  set inst [odb::dbInst_create $design [[ord::get_db] findMaster $master] $name]
  foreach word [lrange $words 3 end] {
    lassign [split $word =] pin net_name
    if {$kind eq "flop" && $pin eq "CLK"} {
      dict set clock_of $name [find_object Net $net_name]
      continue
    }
    [$inst findITerm $pin] connect [read_net $net_name]
  }
  if {$kind eq "flop"} { lappend registers $inst }
}

# A reconnected pin is found by the base net that it leaves, traced back through buffers, since
# repair may have swapped it with a like pin of the same cell.
set reconnected 0
set swapped_pins 0
foreach line $patch_lines {
  set words [regexp -inline -all {\S+} $line]
  lassign $words kind cell pin new old
  if {$kind ne "connect"} continue
  set inst [find_object Inst $cell]
  set want [logical_source [find_object Net $old]]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL" || [logical_source [$iterm getNet]] ne $want} {
    set iterm ""
    foreach other [$inst getITerms] {
      if {![$other isInputSignal] || [$other getNet] eq "NULL"} continue
      if {[logical_source [$other getNet]] eq $want} {
        set iterm $other
        break
      }
    }
    if {$iterm eq ""} {
      utl::error FLW 91 "No pin of $cell carries $old ($want)."
    }
    incr swapped_pins
  }
  $iterm disconnect
  $iterm connect [dict get $new_nets $new]
  incr reconnected
}
utl::info FLW 92 [format "Patch: %d cells, %d of them registers, %d port buffers, %d pins reconnected (%d found on a swapped pin)." \
  [expr {[llength [$design getInsts]] - [dict size $cells_before]}] [llength $registers] $port_buffers $reconnected $swapped_pins]

# FIRST PLACES
# Each new cell goes to the mean of the cells that it connects, base cells standing still, a few
# rounds over so that chains of new cells settle between their ends.
set new_cells {}
foreach inst [$design getInsts] {
  if {![dict exists $cells_before [$inst getName]]} { lappend new_cells $inst }
}
set places [dict create]
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} { dict set places [$inst getName] [center $inst] }
}
set core [$design getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]

proc settle {cells rounds} {
  global places cells_before middle
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $cells {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          set name [$neighbour getName]
          if {[dict exists $places $name]} {
            lassign [dict get $places $name] x y
          } elseif {[dict exists $cells_before $name]} {
            lassign [center $neighbour] x y
          } else {
            continue
          }
          lappend xs $x
          lappend ys $y
        }
      }
      if {![llength $xs]} {
        dict set places [$inst getName] $middle
        continue
      }
      dict set places [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

set logic {}
foreach inst $new_cells {
  if {$inst ni $registers && [$inst getPlacementStatus] ne "PLACED"} { lappend logic $inst }
}
settle [concat $logic $registers] 20

# CLOCK LEAVES AND SCAN CHAINS
# A new register takes the clock net of the nearest register of the same gate group, as the
# change's synthesis clocks it, and goes into that register's scan chain just ahead of it.
set candidates {}
foreach inst [dict keys $cells_before] {
  set inst [$design findInst $inst]
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match $::synchronizer_first_stage [$inst getName]]} continue
  lappend candidates [list $inst [clock_root $inst] [clock_gate_of $inst] {*}[center $inst]]
}

proc net_clock_group {net} {
  foreach bterm [$net getBTerms] {
    return [list [$bterm getName] ""]
  }
  set driver [driver_of $net]
  if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gate [$driver getInst]
    set net [[$gate findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
      set net [[[driver_of $net] getInst] findITerm A] getNet]
    }
    return [list [[lindex [$net getBTerms] 0] getName] [$gate getName]]
  }
  utl::error FLW 93 "The clock net [$net getName] of a new register is neither a clock port nor a gate's output."
}

set neighbours {}
foreach inst $registers {
  lassign [net_clock_group [dict get $clock_of [$inst getName]]] root gate
  lassign [dict get $places [$inst getName]] x y
  set nearest ""
  set nearest_distance 1e18
  foreach candidate $candidates {
    lassign $candidate other other_root other_gate other_x other_y
    if {$other_root ne $root || $other_gate ne $gate} continue
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $other
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 94 "No register on $root behind gate '$gate' for [$inst getName]."
  }
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
  set chain_in [[$nearest findITerm SI] getNet]
  [$nearest findITerm SI] disconnect
  [$nearest findITerm SI] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $chain_in
  dict set places [$inst getName] [center $nearest]
  lappend neighbours "[$inst getName] [$nearest getName] [[$nearest findITerm CLK] getNet] [format %.1f [expr {$nearest_distance / 1000.0}]]"
}
foreach line $neighbours {
  lassign $line register nearest leaf distance
  utl::info FLW 95 "$register on [$leaf getName] ahead of $nearest in its chain ($distance um from its first place)."
}
settle $logic 20
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} continue
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}
global_connect

# REPAIR
# Base cells and nets are held, so repair sizes only the new cells and buffers only the new nets.
# The base cells that the new nets drive stay free, since a buffer can go only ahead of a free
# pin.
set loads [dict create]
dict for {name net} $new_nets {
  foreach iterm [$net getITerms] {
    dict set loads [[$iterm getInst] getName] 1
  }
}
set held {}
foreach inst [$design getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && ![dict exists $loads $name]} { lappend held $inst }
}
foreach net [$design getNets] {
  if {[dict exists $nets_before [$net getName]]} { lappend held $net }
}
foreach object $held {
  $object setDoNotTouch 1
}
# The edits leave the changed nets without parasitics. Every net takes a placement estimate, and
# the base nets then take their extracted wires again.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $base_dir/6_final.spef
}
read_constraints
unset_case_analysis [get_ports {scan_en test_mode}]
report_stage 5_2_functional_placed spef
if {![info exists functional_hold_margin]} { set functional_hold_margin 2 }
if {[info exists ::env(ECO_HOLD_MARGIN)]} { set functional_hold_margin $::env(ECO_HOLD_MARGIN) }
repair_design -slew_margin 20 -cap_margin 10
repair_timing -hold -hold_margin $functional_hold_margin -max_buffer_percent 1
foreach object $held {
  $object setDoNotTouch 0
}

# Repair's cells take the patch's prefix, so that every new cell but the registers is an eco_ cell.
set renamed 0
set register_names [lmap inst $registers {$inst getName}]
foreach inst [$design getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] || [string match eco_* $name] || $name in $register_names} continue
  $inst rename eco_$name
  incr renamed
}

# LEGALISATION
# Only the new cells move: every other placed cell is locked around the placer.
set locked {}
foreach inst [$design getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$design getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
set added [expr {[llength [$design getInsts]] - [dict size $cells_before]}]
utl::info FLW 96 "$added cells added ($renamed renamed from repair), $moved base cells moved."
check_placement -verbose

# The placed change, with the base's wires, serves the checks that need no route (equivalence,
# frozen cells and limits, scan chains). ECO_ROUTE=0 stops the stage there, since the route
# below takes about as long as the lane's own detailed route (run lane_change_4).
write_db $build_dir/5_2_functional_placed.odb
if {[info exists ::env(ECO_ROUTE)] && !$::env(ECO_ROUTE)} {
  utl::info FLW 98 "Stopped before the route (ECO_ROUTE=0)."
  exit
}

# CHANGED NETS
set changed_nets [dict create]
foreach net [$design getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set changed_nets $name $net
  }
}
set destroyed 0
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 97 "[dict size $changed_nets] nets to route again ($destroyed wires removed)."

# ROUTE AGAIN
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_2_functional_congestion.rpt
if {![info exists droute_end_iter]} { set droute_end_iter 64 }
detailed_route -droute_end_iter $droute_end_iter -output_drc $report_dir/5_2_functional_drc.rpt -verbose 1
check_antennas -report_file $report_dir/5_2_functional_antennas.rpt

save_stage 5_2_functional
