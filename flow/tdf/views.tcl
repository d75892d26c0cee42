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
puts "database $database md5 [lindex [exec md5sum $database] 0]"

# early delays
# The kit's pins have a capacitance range whose low end OpenSTA takes for early
# arrivals, about 5 % faster on a clock-to-output path, and a model holds one table
# of each arc. The early model's delay tables are therefore written from copies of
# the kit's Liberty with every pin at the low end.
set early [expr {[info exists ::env(EARLY)] && $::env(EARLY)}]
if {$early} {
  suppress_message STA 1212
  set copy_dir $build_dir/kit_min_cap/$corner
  file mkdir $copy_dir
  foreach file [kit_liberty $corner $read_flavours] {
    set copy $copy_dir/[file tail [regsub {\.gz$} $file ""]]
    puts [exec python3 flow/common/min_cap_liberty.py $file $copy]
    read_liberty $copy
  }
  foreach master $macro_masters {
    read_liberty $kit_lib_dir/$master.lib
  }
} else {
  read_timing_views $corner $read_flavours $macro_masters
}
if {[info exists ::env(DATABASE)]} {
  source $kit_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $build_dir/final.spef
}
set ::clock_tree_built 1
read_constraints $view_dir/tdf_func_views.sdc
set_propagated_clock [all_clocks]
if {$early} {
  write_timing_model -library_name tdf_${corner}_early -cell_name $design $view_dir/tdf_${corner}_early_delays.lib
} else {
  write_timing_model -library_name tdf_$corner -cell_name $design $view_dir/tdf_$corner.lib
}
