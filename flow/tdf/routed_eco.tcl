source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/tdf/setup.tcl
source flow/tdf/backend.tcl
set_thread_count $eco_threads

read_db $build_dir/route/routed.odb
read_corner_views $eco_corners $read_flavours $macro_masters
read_built_constraints constraints/tdf_func.sdc $test_controls
source $kit_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use
unset_dont_use *_ASAP7_75t_SL
unset_dont_use $hold_buffers

foreach corner $eco_corners {
  read_spef -corner $corner $build_dir/route/final.spef
}

set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set snapshot [layout_snapshot $block]

global_route -start_incremental

# root delay
# The routed tree comes out faster than the clock stage's estimate (run-4: flops
# from 256 to 329 ps at SS, against a window of 270 to 350), so buffers at the root
# move every flop later by the same amount. A buffer goes in while the earliest
# flop lies below the window and the latest stays inside it by the guard after one
# more step; the step is measured on each buffer.
set port_box [[$block findBTerm core_clk] getBBox]
set root_location [list [expr {[$port_box xCenter] / double($unit)}] [expr {[$port_box yMin] / double($unit) - 2.0}]]
lassign $insertion_window window_low window_high
lassign [insertion_figures core_clk SS] mean earliest latest
puts [format "core clock insertion before the ECO: mean %.1f ps, %.1f to %.1f ps" $mean $earliest $latest]
set step $eco_root_step
set stage 0
while {$stage < $eco_root_buffers_max && $earliest < $window_low + $eco_window_guard
       && $latest + $step <= $window_high - $eco_window_guard} {
  insert_buffer -net core_clk -buffer_cell $clock_root_buffer -location $root_location \
    -buffer_name clkroot_eco_$stage -net_name clknet_root_eco_$stage
  set_dont_touch [get_cells clkroot_eco_$stage*]
  set before_mean $mean
  lassign [insertion_figures core_clk SS] mean earliest latest
  set step [expr {$mean - $before_mean}]
  puts [format "root buffer %d: mean %.1f ps, %.1f to %.1f ps, step %.1f ps" $stage $mean $earliest $latest $step]
  incr stage
}

# early flops
# Root buffers move the whole spread, so flops still below the window get a delay
# buffer of their own on their leaf net.
for {set round 0} {$round < $eco_early_rounds} {incr round} {
  set early {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    if {[dict get $corners SS] * 1e12 < $window_low + $eco_window_guard} {
      set name [get_full_name $pin]
      dict lappend early [get_full_name [get_nets -of_objects [get_pins $name]]] $name
    }
  }
  if {![dict size $early]} break
  set count 0
  dict for {net pins} $early {
    insert_buffer -net $net -load_pins $pins -buffer_cell $eco_early_buffer \
      -buffer_name clkdelay_eco_${round}_$count -net_name clknet_delay_eco_${round}_$count
    set_dont_touch [get_cells clkdelay_eco_${round}_$count*]
    incr count
  }
  lassign [insertion_figures core_clk SS] mean earliest latest
  puts [format "early round %d: %d flops on %d leaf nets delayed, mean %.1f ps, %.1f to %.1f ps" \
    $round [llength [concat {*}[dict values $early]]] $count $mean $earliest $latest]
}
detailed_placement

# clock leaves
# Register-tree leaves of BUFx8 drive up to 24 flops in clusters of up to 50 um, which
# gave a clock slew of up to 81 ps at TT, so each leaf with many flops is upsized.
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set sinks [expr {[llength [[[$inst findITerm Y] getNet] getITerms]] - 1}]
  if {$sinks >= $eco_leaf_sinks} {
    $inst swapMaster [[ord::get_db] findMaster $eco_leaf_buffer]
  }
}

# tie cells
# One tie cell drove constant inputs of both lanes' dividers over a long wire, with
# a slew of 0.62 ns at SS, so every load gets a tie cell of its own.
foreach {master pin} $tie_cells {
  repair_tie_fanout -separation 1.0 $master/$pin
}
detailed_placement

# port budgets count from the new mean arrival
read_built_constraints constraints/tdf_func.sdc $test_controls

# slew, setup and hold on the extracted layout, at every corner
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin -max_utilization 80

# reset inputs in shift mode
# Functional constraints leave the reset inputs' hold side untimed, while the shift
# constraints time them against the tester's clock, where run-5 read -15.2 ps from
# core_rst_n into its synchronizer. Their hold is repaired here at shift's budgets
# with scan_mode high and scan_en left free, as in the shift constraints, since a
# clock gate whose SE is held high passes no clock in OpenSTA. The functional
# constraints are then read again. The minimum input delays stay, since a delay with
# a reference pin cannot be unset, so the session's last report no longer times the
# reset inputs' setup bound.
unset_path_exceptions -hold -from [get_ports $asynchronous_inputs]
set_case_analysis 1 [get_ports scan_mode]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports ring_rst_n]
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization 80
report_checks -path_delay min -from [get_ports $asynchronous_inputs] -format end > $report_dir/eco_reset_hold.txt
read_built_constraints constraints/tdf_func.sdc $test_controls

repair_timing -hold -hold_margin $eco_hold_margin -max_utilization 80
detailed_placement
check_placement -verbose

# wires of every net whose pins changed, or whose cells were moved or resized
set changed [unroute_changed_nets $block $snapshot]
puts "ECO: $changed nets changed"
global_route -end_incremental

# global_connect skips dont_touch cells, which left the root and delay buffers
# without supply connections
foreach inst [$block getInsts] {
  if {[string match clkroot_eco_* [$inst getName]] || [string match clkdelay_eco_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
global_connect

# The first ECO's detailed route, with only the changed nets unrouted, stopped in
# its second pass on a pin of an untouched flop next to a moved cell (DRT-1231).
# Every signal wire is therefore removed and routed again on the guides that the
# incremental global route keeps, which costs about one full detailed route.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "ECO: $unrouted nets unrouted for detailed routing"

route_and_finish $build_dir/eco $report_dir $eco_corners $route_iterations eco
