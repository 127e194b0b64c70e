source flow/lib/platform.tcl
source flow/lib/scan.tcl

set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc micron {dbu} {
  return [expr {double($dbu) / 1000}]
}

if {![file exists $::env(ODB)]} {
  puts "FAIL database: $::env(ODB) is missing"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $block_name} {
  puts "FAIL database: $::env(ODB) holds no $block_name"
  exit 1
}
set core [$block getCoreArea]

# LIMITS
# The lane is sized at 52% of cells and macros over its core. Taps, port buffers and timing
# repair come on top by placement, and the tree and hold buffers later, so a placed lane may
# stand up to three points above the target and never below it.
set utilization_low 0.52
set utilization_high 0.55
array set required_top_layer {srm_lane M6 srm_top M7}
set pin_facing_depth 4.0                   ;# logic kept clear beside a macro's pin edge

# UTILIZATION
set macro_area 0.0
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$block_name eq "srm_lane"} {
  verdict utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
    [format "%.2f%% of the core (cells %.0f um2, macros %.0f um2, core %.0f um2), allowed %.0f%% to %.0f%%" \
    [expr {$utilization * 100}] $cell_area $macro_area $core_area \
    [expr {$utilization_low * 100}] [expr {$utilization_high * 100}]]
  verdict sizing [expr {$target_utilization == 0.52}] "the locked core was sized for $target_utilization"
} else {
  verdict utilization 1 [format "%.2f%% of the core, not bounded at the top" [expr {$utilization * 100}]]
}

# MACROS
set expected_macros [expr {$block_name eq "srm_lane" ? 5 : 9}]
verdict macro_count [expr {[llength $macros] == $expected_macros}] "[llength $macros] macros, $expected_macros expected"
set halo [expr {round($macro_halo * 1000)}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set master [[$macro getMaster] getName]
  set orient [$macro getOrient]
  set allowed [expr {$master eq "srm_lane" ? {R0} : {R0 MY}}]
  verdict orientation/$name [expr {$orient in $allowed}] "$master is $orient, allowed $allowed"
  verdict fixed/$name [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}] [$macro getPlacementStatus]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && \
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  verdict inside/$name $inside "[micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]"

  # Keep-out: no cell other than a tap within one halo of the macro.
  set intruders 0
  foreach inst $cells {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo && \
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
  verdict keepout/$name [expr {$intruders == 0}] "$intruders cells within $macro_halo um"

  # A fakeram has its pins on its west edge, so R0 faces west and MY faces east. The strip in
  # front of the pin edge must be core area free of other macros.
  if {[string match fake* $master]} {
    if {$orient eq "R0"} {
      set strip [list [expr {[$box xMin] - round($pin_facing_depth * 1000)}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
      set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + round($pin_facing_depth * 1000)}] [$box yMax]]
    }
    lassign $strip x0 y0 x1 y1
    set clear [expr {$x0 >= [$core xMin] && $x1 <= [$core xMax]}]
    foreach other $macros {
      if {$other eq $macro} continue
      set near [$other getBBox]
      if {[$near xMax] > $x0 && [$near xMin] < $x1 && [$near yMax] > $y0 && [$near yMin] < $y1} {
        set clear 0
      }
    }
    verdict pins_face_logic/$name $clear "pin edge faces [expr {$orient eq "R0" ? "west" : "east"}]"
  }
}

# PIN SIDES
proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

if {$block_name eq "srm_lane"} {
  set sides {egr_* south * north}
} else {
  set sides {egr* south ptx_in_* west ptx_out_* east * north}
}
set misplaced {}
set counted 0
set max_pin_layer 0
set top_layer_number [[[ord::get_db_tech] findLayer $required_top_layer($block_name)] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} break
  }
  incr counted
  if {[llength [$bterm getBPins]] == 0 || [edge_of $bterm] ne $side} {
    lappend misplaced $name
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set max_pin_layer [expr {max($max_pin_layer, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
verdict pin_sides [expr {$counted > 0 && [llength $misplaced] == 0}] \
  "$counted signal pins, misplaced: [expr {[llength $misplaced] ? [lrange $misplaced 0 9] : "none"}]"

# Each egress stream of the top lies under its own lane.
if {$block_name eq "srm_top"} {
  set strays {}
  foreach lane [lsort -dictionary [lmap inst $macros {expr {[[$inst getMaster] getName] eq "srm_lane" ? $inst : [continue]}}]] {
    set index [regsub -all {\D} [$lane getName] ""]
    set box [$lane getBBox]
    foreach bterm [$block getBTerms] {
      if {![string match egr${index}_* [$bterm getName]]} continue
      set pin [[lindex [$bterm getBPins] 0] getBBox]
      if {[$pin xMin] < [$box xMin] || [$pin xMax] > [$box xMax]} {
        lappend strays [$bterm getName]
      }
    }
  }
  verdict egress_under_lanes [expr {[llength $strays] == 0}] "strays: [expr {[llength $strays] ? [lrange $strays 0 9] : "none"}]"
}

# ROUTING LAYERS
verdict layer_setting [expr {$max_layer eq $required_top_layer($block_name)}] \
  "flow routes to $max_layer, the specification's top layer is $required_top_layer($block_name)"
verdict pin_layers [expr {$max_pin_layer > 0 && $max_pin_layer <= $top_layer_number}] \
  "highest pin layer is routing level $max_pin_layer"
set supply_pins {}
set highest_supply 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set highest_supply [expr {max($highest_supply, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
verdict supply_pins [expr {$supply_pins eq $required_top_layer($block_name)}] "supply pins on [expr {[llength $supply_pins] ? $supply_pins : "no layer"}]"
verdict supply_layers [expr {$highest_supply > 0 && $highest_supply <= $top_layer_number}] \
  "highest supply wire is routing level $highest_supply"

# The next register on a chain: the SI pin that a net reaches through buffers that timing
# repair may have added, and whether the net reaches the chain's scan output.
proc chain_step {net port} {
  set next ""
  set reaches_out 0
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { set reaches_out 1 }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next $inst
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $next $reaches_out]
}

# SCAN CHAINS
# Every chain is walked from its scan input through the SI pins to its scan output. It must hold
# registers of one clock only, end on no synchronizer first stage, and take its share of the
# registers; together the chains hold every scan register.
set scan_registers 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_registers }
}
set chained 0
foreach {clock first count} $scan_chains {
  set lengths {}
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      verdict chain/$chain 0 "scan_in\[$chain\] is missing or unconnected"
      continue
    }
    set net [$port getNet]
    set length 0
    set clocks {}
    set last ""
    set visited [dict create]
    set groups {}
    set runs 0
    set group ""
    while {1} {
      lassign [chain_step $net "scan_out\[$chain\]"] next reaches_out
      if {$next eq "" || [dict exists $visited $next]} break
      dict set visited $next 1
      incr length
      lappend clocks [clock_root $next]
      set next_group [clock_gate_of $next]
      if {$runs == 0 || $next_group ne $group} {
        incr runs
        lappend groups $next_group
        set group $next_group
      }
      set last $next
      set net [[$next findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    set tail_ok [expr {$last ne "" && ![string match $synchronizer_first_stage [$last getName]]}]
    verdict chain/$chain [expr {$length > 0 && $reaches_out && $clocks eq [list $clock] && $tail_ok}] \
      "$length registers on [expr {[llength $clocks] ? $clocks : "no clock"}], ends at scan_out: $reaches_out, tail [expr {$last eq "" ? "none" : [$last getName]}]"
    lappend lengths $length
    incr chained $length

    # The registers behind each clock gate are one run of the chain, so that shift paths join two
    # branches of the tree only where a group ends. Moving a synchronizer off the tail may split
    # one group once.
    set distinct [llength [lsort -unique $groups]]
    verdict chain_groups/$chain [expr {$runs > 0 && $runs <= $distinct + 1}] \
      "$runs runs over $distinct clock gate groups"

  }
  if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    verdict chain_balance/$clock [expr {$shortest > 0 && $longest - $shortest <= 1 + $longest / 20}] "lengths $shortest to $longest"
  }
}
verdict chain_cover [expr {$scan_registers > 0 && $chained == $scan_registers}] \
  "$chained of $scan_registers scan registers are on the chains"

# Lane chains pass through the top to their own ports: chain 4n+k is lane n's chain k.
if {$block_name eq "srm_top"} {
  set unwired {}
  foreach lane $macros {
    if {[[$lane getMaster] getName] ne "srm_lane"} continue
    set index [regsub -all {\D} [$lane getName] ""]
    for {set k 0} {$k < 4} {incr k} {
      set chain [expr {4 * $index + $k}]
      foreach {pin port} [list "scan_in\[$k\]" "scan_in\[$chain\]" "scan_out\[$k\]" "scan_out\[$chain\]"] {
        set net [[$lane findITerm $pin] getNet]
        set upstream [string match scan_in* $pin]
        set found 0
        for {set hops 0} {$hops < 8 && $net ne "NULL" && !$found} {incr hops} {
          foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { set found 1 }
          }
          set next "NULL"
          foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$inst eq $lane || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            if {$upstream && [$iterm isOutputSignal]} { set next [[$inst findITerm A] getNet] }
            if {!$upstream && ![$iterm isOutputSignal]} { set next [[$inst findITerm Y] getNet] }
          }
          set net $next
        }
        if {!$found} { lappend unwired [$lane getName]/$pin }
      }
    }
  }
  verdict lane_chains [expr {[llength $unwired] == 0}] "unwired: [expr {[llength $unwired] ? $unwired : "none"}]"
}

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
