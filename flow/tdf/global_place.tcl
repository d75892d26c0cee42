source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/tdf/setup.tcl
set_thread_count 8

read_db $build_dir/floorplan.odb
read_timing_views SS $read_flavours $macro_masters
read_constraints constraints/tdf_func.sdc
source $kit_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use

# CI places without timing to stay within its time, since it judges constraints and
# legality there and not slack. Timing-driven placement takes about 14 minutes.
set timing_driven [expr {[info exists ::env(TIMING_DRIVEN)] ? $::env(TIMING_DRIVEN) : 1}]
if {$timing_driven} {
  global_placement -timing_driven -density $place_density
} else {
  global_placement -density $place_density
}

source flow/tdf/scan_stitch.tcl

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
global_connect

check_constraints $report_dir $asynchronous_inputs
report_stage [expr {$timing_driven ? "global_place" : "global_place_untimed"}] $report_dir
write_db [expr {[info exists ::env(GLOBAL_PLACE_DB)] ? $::env(GLOBAL_PLACE_DB) : "$build_dir/global_place.odb"}]
