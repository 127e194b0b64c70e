source flow/lib/platform.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set label "flat $mode $corner"
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

set sdc constraints/srm_top/$mode.sdc
foreach file [list $::env(TOP_NETLIST) $::env(LANE_NETLIST) $::env(TOP_SPEF) $::env(LANE_SPEF) $sdc] {
  if {![file readable $file]} {
    puts "$label: FAIL, $file is missing"
    exit 1
  }
}

# VIEWS
# The platform's Liberty puts timing groups on some output pins, which OpenSTA reports and ignores.
suppress_msg 1212
foreach vt {L SL R} {
  foreach lib [cell_libs $corner $vt] {
    read_liberty $lib
  }
}
foreach master $macro_masters {
  read_liberty [macro_lib $master]
}

# NETLISTS
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design srm_top

# A cell without a Liberty view would be linked as a black box and drop out of timing.
set lanes [get_cells -filter "ref_name == srm_lane" *]
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  if {[get_property $cell liberty_cell] eq ""} {
    lappend unlinked [get_full_name $cell]
  }
}
if {[llength $lanes] != 4 || [llength $unlinked]} {
  puts "$label: FAIL, [llength $lanes] lanes, [llength $unlinked] cells without timing views [lrange $unlinked 0 4]"
  exit 1
}

# PARASITICS
# The lane's extraction covers its own nets up to its pins, and is read once under each copy.
read_spef $::env(TOP_SPEF)
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
}

# CONSTRAINTS
# The SDC propagates the clocks through the built trees. A session that sources this script
# may set clock_tree_built to 0 first, which leaves them ideal.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 1
}
read_sdc $sdc
# The lane's own constraints derate its staging and descriptor SRAMs, which the top's do not name.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# Every driver with loads must carry parasitics. A pin on a net without loads, such as an
# unused SRAM output bit, has none to carry.
proc leaf_loads {pin} {
  set count 0
  foreach net [get_nets -quiet -of_objects $pin] {
    # A pin on no net reads as NULL here, and has no loads.
    if {$net eq "NULL"} continue
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[$other is_load] && ![$other is_hierarchical]} {
        incr count
      }
    }
    $iterator finish
  }
  return $count
}

report_parasitic_annotation -report_unannotated > $report_dir/annotation.rpt
set handle [open $report_dir/annotation.rpt]
set lines [split [read $handle] "\n"]
close $handle
set unannotated {}
set sections 0
set section ""
foreach line $lines {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    incr sections
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$section ne "unannotated" || $driver eq "" || [leaf_loads $driver]} {
      lappend unannotated $name
    }
  }
}
if {$sections != 2} {
  puts "$label: FAIL, the parasitic annotation report could not be read"
  exit 1
}

# SLACK
set results {}
foreach {check side} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  dict set results $check [list $wns $tns]
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -fields {slew cap} \
    -digits 1 > $report_dir/$check.rpt
}

# LANE BOUNDARY
# Worst paths that enter a lane and that leave one, through the lanes' pins.
set inputs [get_pins -of_objects $lanes -filter "direction == input"]
set outputs [get_pins -of_objects $lanes -filter "direction == output"]
set crossings {}
set missing_crossings 0
foreach {direction pins} [list into $inputs out_of $outputs] {
  foreach {check side} {setup max hold min} {
    # A found path is freed by the next report, so its figures are taken first.
    set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      lappend crossings "$direction lanes $check: no path"
      incr missing_crossings
      continue
    }
    set path [lindex $paths 0]
    lappend crossings [format "%s lanes %s: %.1f ps from %s to %s" $direction $check \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
    report_checks -through $pins -path_delay $side -group_path_count 5 -fields {slew cap} -digits 1 \
      > $report_dir/${direction}_lanes_$check.rpt
  }
}

# VERDICT
lassign [dict get $results setup] setup_wns setup_tns
lassign [dict get $results hold] hold_wns hold_tns
set failed [expr {$setup_wns < 0 || $hold_wns < 0 || [llength $unannotated] > 0 || $missing_crossings > 0}]
puts [format "%s: %s, setup worst slack %.1f ps TNS %.1f ps, hold worst slack %.1f ps TNS %.1f ps" \
  $label [expr {$failed ? "FAIL" : "PASS"}] $setup_wns $setup_tns $hold_wns $hold_tns]
puts "$label: [llength $unannotated] loaded drivers without parasitics [lrange $unannotated 0 4]"
foreach line $crossings {
  puts "$label: $line"
}
exit $failed
