yosys -import
source [file dirname [info script]]/lib/platform.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set period $::env(CLOCK_PERIOD)
file mkdir $out_dir/reports

# LIBRARIES
# Synthesis maps to LVT at the slow corner. SLVT comes in later, on the merge loop only.
# The Liberty files are read from the unpacked copies that make leaves in LIB_DIR.
set libs {}
foreach lib [cell_libs slow L] {
  lappend libs $::env(LIB_DIR)/[file rootname [file tail [string map {.gz {}} $lib]]].lib
}
foreach lib $libs {
  read_liberty -lib $lib
}
foreach master $macro_masters {
  read_liberty -lib [macro_lib $master]
}
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}

# ELABORATION
set slang_args [list -D SYNTHESIS --ignore-assertions --top $design]
set hard_blocks [expr {[info exists ::env(HARD_BLOCKS)] ? $::env(HARD_BLOCKS) : ""}]
foreach block $hard_blocks {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# HARD BLOCKS
# A hardened block's views have no parameters, so the defaults that elaboration copies onto
# each of its instances are removed.
foreach block $hard_blocks {
  set listing [tee -q -s result.string dump t:$block]
  foreach {line name} [regexp -all -inline {parameter \\(\w+)} $listing] {
    setparam -unset $name t:$block
  }
}

# GENERIC SYNTHESIS
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Registers are named after the signals they drive, so that scripts and reports can find them.
yosys rename -wire

# MAPPING
# No adder map: the platform's full adder is slower than the gates ABC picks at this period.
dfflibmap -liberty [lindex $libs end] {*}$dont_use
opt
setundef -zero
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle
set abc_libs {}
foreach lib $libs {
  lappend abc_libs -liberty $lib
}
abc -D $period -constr $constraints {*}$abc_libs {*}$dont_use
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell

# OUTPUT
tee -o $out_dir/reports/synth_check.txt check
tee -o $out_dir/reports/synth_stat.txt stat {*}$abc_libs
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
