source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/tdf_pair/setup.tcl
set_thread_count 8
file mkdir $report_dir

read_db $build_dir/floorplan.odb
define_corners {*}$corners
foreach corner $corners {
  foreach file [kit_liberty $corner $read_flavours] {
    read_liberty -corner $corner $file
  }
  read_liberty -corner $corner $block_views/${block_master}_$corner.lib
}
read_constraints constraints/tdf_pair_func.sdc
source $kit_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use

# port buffers in the margin
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports skips inputs under case analysis, which left scan_mode driving both
# instances over the whole pair (slew 0.328 ns at SS)
foreach port $test_controls {
  insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_buffer -net_name ${port}_buffered
}
global_placement -density $place_density -skip_initial_place
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement

# clock root
# The sinks are the instances' clock pins, which the tree reaches from the middle of
# the north margin.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -dont_use_dummy_load
detailed_placement
read_built_constraints constraints/tdf_pair_func.sdc $test_controls

# setup repair at both corners
# Hold is not repaired at this level. The abutted chain and ring meet hold inside
# each instance with the budgets' minimum delays at 0, and the port budgets here
# count from the clock edge at the pins, since this level has no register of its
# own, so every input would take the instances' whole insertion delay as hold
# buffers in the narrow margins. Flat timing of the pair judges hold instead.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# routing
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion_route.rpt -verbose
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_antennas -report_file $report_dir/antenna_global_route.txt

route_and_finish $build_dir $report_dir $corners $route_iterations
