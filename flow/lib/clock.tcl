source flow/lib/openroad.tcl
source flow/lib/floorplan.tcl

load_stage 3_place
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set design [ord::get_db_block]

# CLOCK WIRES
# The tree is routed on M5 and above, whose resistance is well under the platform's estimate
# for clock wires, so the builder sizes it for M5.
set_wire_rc -clock -layer M5

# The clock gate that drives a clock net through buffers, or nothing for the ungated tree.
proc clock_gate_above {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    if {[string match ICG* [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# SRAM CLOCK PINS
# The builder would give the SRAMs a macro tree of their own and clock them far from the
# registers around them, so their clock pins leave the net now and join the register tree after.
set sram_pins {}
foreach inst [$design getInsts] {
  if {[[$inst getMaster] getName] ni $block_macros} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" ||
        [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend sram_pins $iterm
      $iterm disconnect
    }
  }
}

# TREE
clock_tree_synthesis -root_buf [lindex $clock_buffers 0] -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

# Each SRAM clock pin joins the ungated leaf net whose driver is nearest to it.
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach inst [$design getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set leaf 0
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && [string match SDF* [[[$load getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    if {!$leaf || [clock_gate_above $net] ne ""} continue
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 40 "[[$iterm getInst] getName] clock joins [$best getName]."
}

# BLOCK BRANCHES
if {[file exists flow/$block/clock.tcl]} {
  source flow/$block/clock.tcl
}

# TIMING REPAIR
# Port budgets count from the built tree's mean arrival, so the constraints are read again.
# Scan enable and test mode are left free here, so that shift paths get hold repair too.
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect

save_stage 4_clock
report_stage 4_clock
report_clock_skew > $report_dir/4_clock_skew.rpt
report_clock_latency > $report_dir/4_clock_latency.rpt
