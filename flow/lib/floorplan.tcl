# Instances of one master, in name order, so that index n is the RTL's n-th copy.
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc micron {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Rounds a coordinate down to a grid.
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Places a macro with its lower left corner at x y, fixed.
proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# The block's ports whose names match a pattern, buses in bit order.
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# Places ports in a row along the north or south edge, one every pitch from the first M5
# track at or left of x_start.
# Returns the x after the last one.
proc place_pin_row {names edge layer x_start pitch} {
  set die [[ord::get_db_block] getDieArea]
  set y [expr {$edge eq "north" ? [micron [$die yMax]] : [micron [$die yMin]]}]
  set x [expr {[snap [expr {$x_start - 0.012}] 0.048] + 0.012}]
  set width [micron [[[ord::get_db_tech] findLayer $layer] getWidth]]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width 0.192] \
      -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $x
}

# Places ports in a column along the west or east edge, one every pitch from y_start.
proc place_pin_column {names edge layer y_start pitch} {
  set die [[ord::get_db_block] getDieArea]
  set x [expr {$edge eq "east" ? [micron [$die xMax]] : [micron [$die xMin]]}]
  set y $y_start
  set width [micron [[[ord::get_db_tech] findLayer $layer] getWidth]]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list 0.192 $width] \
      -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
  return $y
}

# Registers that a net reaches through buffers and inverters, or that drive it through them.
proc registers_on {net direction} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set is_output [$iterm isOutputSignal]
      if {$direction eq "loads" && $is_output} continue
      if {$direction eq "drivers" && !$is_output} continue
      if {[regexp {^SDF|^DFF} $master]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set pin [expr {$direction eq "loads" ? "Y" : "A"}]
        lappend pending [[$inst findITerm $pin] getNet]
      }
    }
  }
  return [lsort -unique $found]
}

# An inclusive placement region holding the given instances.
proc place_region {name box insts} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  foreach inst $insts {
    $region addInst $inst
  }
  utl::info FLW 21 [format "Region %s holds %d instances in %.1f %.1f %.1f %.1f." $name [llength $insts] {*}$box]
}
