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

detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_iterations \
  -or_seed 42 -verbose 1
check_antennas -report_file $report_dir/antenna_detail_route.txt

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

set violations [llength [regexp -all -inline -line {^violation type} [exec cat $report_dir/route_drc.rpt]]]
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $netlist_skip_cells $build_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $netlist_skip_cells $build_dir/final_pg.v

# slack from the extracted layout
# The kit has one set of extraction rules, so every corner reads the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}
report_stage final $report_dir "" $violations
