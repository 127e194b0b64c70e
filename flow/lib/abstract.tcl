source flow/lib/openroad.tcl

# One corner a session: with both loaded, the fast model would get the slow clock-to-output.
set corner $::env(CORNER)
set source $::env(VIEW_SOURCE)
set out_dir $::env(VIEW_DIR)
file mkdir $out_dir
read_timing_views $corner
read_db $build_dir/$source.odb

# The model is written without input drivers, which write_timing_model would count into every arc.
# From the clock stage on, the block is timed on its built tree, and once routed on its extracted
# wires.
set ::srm_model_view 1
if {$source ne "3_place"} {
  set ::clock_tree_built 1
}
read_constraints
if {$source eq "6_final"} {
  read_spef $build_dir/6_final.spef
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

write_timing_model -library_name ${block}_$corner -cell_name $block $out_dir/${block}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$block.lef
}
