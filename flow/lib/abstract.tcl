source flow/lib/openroad.tcl

# One corner a session: with both loaded, the fast model would get the slow clock-to-output.
set corner $::env(CORNER)
set source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "3_place"}]
read_timing_views $corner
read_db $build_dir/$source.odb

# The model is written without input drivers, which write_timing_model would count into every arc.
set ::srm_model_view 1
read_constraints
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${block}_$corner -cell_name $block $build_dir/${block}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$block.lef
}
