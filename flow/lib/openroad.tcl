source [file dirname [info script]]/platform.tcl

set block $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

source flow/$block/setup.tcl

# VIEWS
# A hardened block's views are its routed ones unless make names others (HARD_VIEWS).
proc hard_view_dir {hard} {
  if {[info exists ::env(HARD_VIEWS)]} { return $::env(HARD_VIEWS) }
  return $::env(FLOW_BUILD)/$hard
}

proc read_layout_views {} {
  read_lef $::tech_lef
  foreach vt $::flow_vts {
    read_lef [cell_lef $vt]
  }
  foreach master $::block_macros {
    read_lef [macro_lef $master]
  }
  foreach hard $::block_hard_views {
    read_lef [hard_view_dir $hard]/$hard.lef
  }
}

proc read_timing_views {{corners {slow fast}}} {
  source $::platform_dir/liberty_suppressions.tcl
  suppress_message STA 1140
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt $::flow_vts {
      foreach lib [cell_libs $corner $vt] {
        read_liberty -corner $corner $lib
      }
    }
    foreach master $::block_macros {
      read_liberty -corner $corner [macro_lib $master]
    }
    foreach hard $::block_hard_views {
      read_liberty -corner $corner [hard_view_dir $hard]/${hard}_$corner.lib
    }
  }
}

# A constraint that matches nothing shows only as a warning, so the whole read is captured and
# any warning stops the stage.
proc read_constraints {{mode func}} {
  utl::redirectStringBegin
  set failed [catch {read_sdc constraints/$::block/$mode.sdc} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    utl::error FLW 1 "constraints/$::block/$mode.sdc: $message"
  }
  if {[regexp {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $log warning]} {
    utl::error FLW 2 "constraints/$::block/$mode.sdc: $warning"
  }
}

proc load_stage {name} {
  read_timing_views
  read_db $::build_dir/$name.odb
  read_constraints
  set_block_wire_rc
  set_dont_use $::dont_use_cells

  # SLVT is held back until the clock stage, where repair may use it on the critical paths.
  if {![info exists ::slvt_allowed]} {
    set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  }
}

# The platform's wire RC, or per-um figures that a block sets from a correlation of its placement
# estimate with its extraction (wire_rc_signal and wire_rc_clock: kohm and fF per um).
proc set_block_wire_rc {} {
  source $::platform_dir/setRC.tcl
  if {[info exists ::wire_rc_signal]} {
    lassign $::wire_rc_signal resistance capacitance
    set_wire_rc -signal -resistance $resistance -capacitance $capacitance
  }
  if {[info exists ::wire_rc_clock]} {
    lassign $::wire_rc_clock resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  }
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
}

# REPORTS
# Parasitics are estimated from placement or global routing, or were read from a SPEF already.
proc report_stage {name {parasitics placement}} {
  if {$parasitics ne "spef"} {
    estimate_parasitics -$parasitics
  }
  set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set area [rsz::design_area]
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  set handle [open $::report_dir/${name}_summary.rpt w]
  puts $handle [format "setup_wns_ps %.1f" [expr {min($slack, 0)}]]
  puts $handle [format "setup_worst_slack_ps %.1f" $slack]
  puts $handle [format "setup_tns_ps %.1f" $tns]
  puts $handle [format "hold_worst_slack_ps %.1f" $hold]
  puts $handle [format "instance_area_um2 %.1f" [expr {$area * 1e12}]]
  puts $handle [format "utilization_pct %.2f" [expr {[rsz::utilization] * 100}]]
  puts $handle [format "cells %d" $cells]
  puts $handle [format "slvt_cells %d" $slvt]
  puts $handle [format "slvt_share_pct %.2f" [expr {100.0 * $slvt / max($cells, 1)}]]
  close $handle
  report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $::report_dir/${name}_setup.rpt
  report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 \
    > $::report_dir/${name}_hold.rpt
  report_tns -digits 1 >> $::report_dir/${name}_setup.rpt
  utl::redirectFileBegin $::report_dir/${name}_area.rpt
  report_design_area
  report_cell_usage
  utl::redirectFileEnd
}
