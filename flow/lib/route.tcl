source flow/lib/openroad.tcl

set ::slvt_allowed 1
set ::clock_tree_built 1
load_stage 4_clock
unset_case_analysis [get_ports {scan_en test_mode}]
# Scan enable and test mode stay free, so that shift paths get hold repair too.
proc reread_constraints {} {
  read_constraints
  unset_case_analysis [get_ports {scan_en test_mode}]
}
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# A block may bound the router's iterations and go on with overflow left (route_allow_congestion),
# which detailed routing then meets as violations; the congestion report shows where.
if {![info exists route_congestion_iterations]} { set route_congestion_iterations 50 }
set route_args [list -congestion_report_file $report_dir/5_1_congestion.rpt \
  -congestion_iterations $route_congestion_iterations -verbose]
if {[info exists route_allow_congestion] && $route_allow_congestion} { lappend route_args -allow_congestion }

# The router's congestion iterations detour clock nets as freely as signal nets, and at the top
# they took tree nets around the inner window SRAMs (run top_clock_12). With route_clock_first the
# clock nets are routed alone, each route is drawn as a wire on its gcells' centre lines so that
# the signal route meets it as a blockage and leaves the net unrouted, and the two routes are
# joined again once the wires are removed.
if {![info exists route_clock_first]} { set route_clock_first 0 }
if {$route_clock_first} {
  set clock_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend clock_nets $net }
  }
  foreach net $clock_nets { grt::add_net_to_route $net }
  global_route {*}$route_args
  grt::write_segments $build_dir/5_1_clock.segments

  # CLOCK ROUTES AS WIRES
  set tech [ord::get_db_tech]
  set encoder [odb::new_dbWireEncoder]
  set handle [open $build_dir/5_1_clock.segments]
  set drawn {}
  while {[gets $handle line] >= 0} {
    if {[llength $line] == 1 && $line ni {( )}} {
      set net [[ord::get_db_block] findNet $line]
      set paths {}
      continue
    }
    if {[llength $line] != 6} {
      if {$line eq ")" && $paths ne ""} {
        set wire [odb::dbWire_create $net]
        $encoder begin $wire
        foreach {layer x0 y0 x1 y1} $paths {
          $encoder newPath $layer ROUTED
          $encoder addPoint $x0 $y0
          $encoder addPoint $x1 $y1
        }
        $encoder end
        lappend drawn $net
      }
      continue
    }
    lassign $line x0 y0 layer0 x1 y1 layer1
    if {$layer0 eq $layer1 && ($x0 != $x1 || $y0 != $y1)} {
      lappend paths [$tech findLayer $layer0] $x0 $y0 $x1 $y1
    }
  }
  close $handle
  utl::info FLW 58 "Clock nets routed first: [llength $clock_nets], drawn as wires: [llength $drawn]."

  # SIGNAL ROUTE
  # The nets to route only accumulate, so the signal route names every other net after the clock
  # nets. A net with a wire keeps its guides and is not routed again.
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} { grt::add_net_to_route $net }
  }
  global_route {*}$route_args
  grt::write_segments $build_dir/5_1_signal.segments
  foreach net $drawn {
    odb::dbWire_destroy [$net getWire]
  }

  # Both routes go back into the router, for parasitics from the global route. Clock nets without
  # a wire were routed with the signals and are taken from that route.
  set output [open $build_dir/5_1_grt.segments w]
  set handle [open $build_dir/5_1_clock.segments]
  set keep 0
  set names [dict create]
  foreach net $drawn { dict set names [$net getName] 1 }
  while {[gets $handle line] >= 0} {
    if {[llength $line] == 1 && $line ni {( )}} { set keep [dict exists $names $line] }
    if {$keep} { puts $output $line }
  }
  close $handle
  set handle [open $build_dir/5_1_signal.segments]
  fcopy $handle $output
  close $handle
  close $output
  grt::read_segments $build_dir/5_1_grt.segments
} else {
  global_route {*}$route_args
}

# REPAIR ON ROUTED ESTIMATES
# A block may leave repair out here (route_repair 0): at the top's size the first pass of
# repair_design on global-route parasitics had not ended after 35 minutes (run top_clock_7).
if {![info exists route_repair]} { set route_repair 1 }
if {$route_repair} {
  set incremental_args [list -congestion_report_file $report_dir/5_1_congestion_repair.rpt]
  if {[info exists route_allow_congestion] && $route_allow_congestion} { lappend incremental_args -allow_congestion }
  estimate_parasitics -global_routing
  # Port budgets count from the register nearest the tree's mean arrival, chosen when the
  # constraints are read: read them again on these wires, or hold repair judges the ports against
  # another register (on lane_route_9's global route the feed inputs read -0.3 ps with the
  # register chosen at load, -17.4 ps with the one chosen on these wires).
  reread_constraints
  # Detailed routing added up to 12% to the slew of long nets over their global-route estimate
  # (lane_route_2), so repair keeps a fifth below the limit.
  repair_design -slew_margin 20 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}$incremental_args
  # Hold buffers and their legalisation change the wires of the nets that they join, and six
  # feed input nets came out of this stage over the slew limit (lane_route_6): repair on the
  # routes once more. The buffers that this puts on long wires speed up the paths along them
  # (up to 25 ps of hold into the staging SRAMs), so hold is repaired again after it.
  estimate_parasitics -global_routing
  reread_constraints
  repair_design -slew_margin 20 -cap_margin 10
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}$incremental_args
} else {
  utl::warn FLW 57 "No repair on global-route parasitics in this block (route_repair 0)."
  # The port budgets' reference register was chosen when the stage loaded, before any wire had
  # parasitics. It is chosen again on the routes, as sign-off chooses it on the extracted wires.
  estimate_parasitics -global_routing
  reread_constraints
}

# ANTENNAS
# The platform's technology LEF holds no antenna rules, so this only confirms that none apply.
check_antennas -report_file $report_dir/5_1_antennas.rpt

check_placement -verbose
save_stage 5_1_grt
report_stage 5_1_grt global_routing
