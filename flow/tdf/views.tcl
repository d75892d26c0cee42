source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/tdf/setup.tcl
source flow/tdf/backend.tcl

# one corner a session
# With several corners loaded, every view gets the slow clock-to-output, which hides
# hold misses at the level above. Early views for the level above come from a placed
# database with estimated parasitics.
set corner $::env(CORNER)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/final.odb"}]
read_db $database
read_timing_views $corner $read_flavours $macro_masters
if {[info exists ::env(DATABASE)]} {
  source $kit_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $build_dir/final.spef
}
set ::clock_tree_built 1
read_constraints $view_dir/tdf_func_views.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name tdf_$corner -cell_name $design $view_dir/tdf_$corner.lib
