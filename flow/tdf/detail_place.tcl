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

estimate_parasitics -placement
check_constraints $report_dir $asynchronous_inputs
report_stage detail_place $report_dir
