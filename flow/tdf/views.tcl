source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/tdf/setup.tcl
source flow/tdf/backend.tcl

# one corner a session
# With several corners loaded, every view gets the slow clock-to-output, which hides
# hold misses at the level above.
set corner $::env(CORNER)
read_db $build_dir/final.odb
read_timing_views $corner $read_flavours $macro_masters
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_constraints $view_dir/tdf_func_views.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name tdf_$corner -cell_name $design $view_dir/tdf_$corner.lib
