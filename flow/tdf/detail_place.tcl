source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/tdf/setup.tcl
set_thread_count 8

read_db $build_dir/global_place.odb
read_timing_views SS $read_flavours $macro_masters
read_constraints constraints/tdf_func.sdc
source $kit_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use

detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build_dir/placed.odb
write_def $build_dir/placed.def

# congestion estimate from a global route that is not kept
# The router writes its report only when some gcell overflows, so an absent report
# means none. The figure kept is the number of overflowing gcells.
set_global_routing_layer_adjustment $signal_layers 0.25
file delete -force $report_dir/congestion.rpt
global_route -allow_congestion -verbose -congestion_iterations 10 -congestion_report_file $report_dir/congestion.rpt
set overflow 0
if {[file exists $report_dir/congestion.rpt]} {
  set overflow [llength [regexp -all -inline -line {^violation type} [exec cat $report_dir/congestion.rpt]]]
}

estimate_parasitics -placement
check_constraints $report_dir $asynchronous_inputs
report_stage detail_place $report_dir $overflow 0
