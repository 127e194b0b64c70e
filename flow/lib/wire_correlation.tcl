# Per-net wire figures and worst paths of one stage on one parasitics source, read together by
# scripts/wire_correlation.py.
#   BLOCK=srm_top BUILD_DIR=DIR STAGE=4_clock PARASITICS=placement|global_routing|FILE.spef \
#     OUT=DIR/NAME [WIRE_RC=FILE.tcl] [NETS=1] [PATHS="FILE.txt ..."] HARD_VIEWS=... THREADS=4 \
#     openroad -exit -no_init -no_splash flow/lib/wire_correlation.tcl
# WIRE_RC is sourced after the platform's wire RC, as a stage would set its own.
source flow/lib/openroad.tcl

set stage $::env(STAGE)
set parasitics $::env(PARASITICS)
set out $::env(OUT)
file mkdir [file dirname $out]

# Constraints as the clock stage and global route read them, with shift paths timed too.
set ::slvt_allowed 1
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
load_stage $stage
if {$stage ne "3_place"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}
if {[info exists ::env(WIRE_RC)]} {
  source $::env(WIRE_RC)
}

# PARASITICS
# The router's guides come back with the database, and the estimate from them matches the global
# route stage's own.
if {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics -spef_file $out.spef
  file delete ${out}_fast.spef
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $parasitics
  }
}

# TIMING
set handle [open $out.summary w]
puts $handle [format "setup_worst_slack_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "hold_worst_slack_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $handle
report_checks -corner slow -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack \
  -format json -fields {cap slew net} > ${out}_paths.json

# SAME PATHS
# Paths that another source found worst (one line of data path pins each, from
# scripts/wire_correlation.py) are timed here through exactly their pins.
proc find_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  return $pin
}
if {[info exists ::env(PATHS)]} {
  foreach path_file $::env(PATHS) {
    set retimed ${out}_on_[file rootname [file tail $path_file]].json
    file delete $retimed
    set listing [open $path_file]
    foreach line [split [read $listing] "\n"] {
      set names [split [string trim $line]]
      if {[llength $names] < 2} continue
      # A register's output starts the listed path, so the register is the startpoint.
      set start [find_pin [lindex $names 0]]
      if {[get_ports -quiet [lindex $names 0]] eq ""} {
        set args [list -from [get_cells -of_objects $start] -through $start]
      } else {
        set args [list -from $start]
      }
      lappend args -to [find_pin [lindex $names end]]
      foreach name [lrange $names 1 end-1] {
        lappend args -through [find_pin $name]
      }
      report_checks -corner slow -path_delay max {*}$args -format json -fields {cap slew net} >> $retimed
    }
    close $listing
  }
}

# NETS
# Pins' half-perimeter and box, the kind of net, and the router's lengths by layer. The estimate
# takes the clock wire RC only for clock nets without a register clock pin (the tree's trunk);
# the leaves that reach the registers take the signal RC.
if {[info exists ::env(NETS)] && $::env(NETS)} {
  set register_clock [dict create]
  foreach lib_pin [get_lib_pins -quiet */*/*] {
    if {[get_property $lib_pin is_register_clock]} {
      dict set register_clock [get_name [get_property $lib_pin lib_cell]]/[get_name $lib_pin] 1
    }
  }
  set design [ord::get_db_block]
  set units [$design getDbUnitsPerMicron]
  set handle [open $out.nets w]
  puts $handle "net type pins hpwl x0 y0 x1 y1"
  foreach net [$design getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} continue
    set points {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} { lappend points $x $y }
      if {$type eq "CLOCK" && [dict exists $register_clock [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]} {
        set type CLOCK_LEAF
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $points] < 4} continue
    set xs [lmap {x y} $points {set x}]
    set ys [lmap {x y} $points {set y}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    puts $handle [format "%s %s %d %.3f %.3f %.3f %.3f %.3f" [$net getName] $type \
      [expr {[llength $points] / 2}] [expr {double($x1 - $x0 + $y1 - $y0) / $units}] \
      [expr {double($x0) / $units}] [expr {double($y0) / $units}] \
      [expr {double($x1) / $units}] [expr {double($y1) / $units}]]
  }
  close $handle

  set handle [open $out.macros w]
  set die [$design getDieArea]
  puts $handle [format "die %.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $units}] \
    [expr {double([$die yMin]) / $units}] [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
  foreach inst [$design getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $handle [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
      [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
  }
  close $handle

  if {$parasitics eq "global_routing"} {
    report_wire_length -net [get_nets *] -global_route -verbose -file $out.lengths
  } elseif {$stage in {5_2_route 5_3_eco 6_final}} {
    report_wire_length -net [get_nets *] -detailed_route -verbose -file $out.lengths
  }
}
