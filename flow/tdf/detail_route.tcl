source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/tdf/setup.tcl
source flow/tdf/backend.tcl
set_thread_count $route_threads

read_db $build_dir/global_route.odb
read_corner_views $corners $read_flavours $macro_masters
read_built_constraints constraints/tdf_func.sdc $test_controls
source $kit_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

route_and_finish $build_dir/route $report_dir $corners $route_iterations route
