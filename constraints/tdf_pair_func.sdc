source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# functional mode holds the scan controls low so that every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {w_costs_tready e_costs_tready w_prefetch_tready e_prefetch_tready}]
set_load 10 [get_ports {w_results_tdata* w_results_tvalid w_results_tlast w_results_tuser e_results_tdata* e_results_tvalid e_results_tlast e_results_tuser}]
set_load 10 [get_ports {w_writeback_tdata* w_writeback_tvalid w_writeback_tlast w_writeback_tuser}]
set_load 10 [get_ports {e_writeback_tdata* e_writeback_tvalid e_writeback_tlast e_writeback_tuser w_scan_out* e_scan_out*}]
set_load 4 [get_ports {mv_out_* ring_out_*}]

# cost and prefetch streams of both instances
set core_outside [at_mean_arrival core_clk]
set cost_inputs [get_ports {w_costs_tdata* w_costs_tvalid w_costs_tlast w_costs_tuser e_costs_tdata* e_costs_tvalid e_costs_tlast e_costs_tuser}]
set_input_delay {*}$core_outside -max 450 $cost_inputs
set_input_delay {*}$core_outside -min 0 $cost_inputs
set_output_delay {*}$core_outside -max 450 [get_ports {w_costs_tready e_costs_tready}]
set_output_delay {*}$core_outside -min 0 [get_ports {w_costs_tready e_costs_tready}]

set prefetch_inputs [get_ports {w_prefetch_tdata* w_prefetch_tvalid w_prefetch_tlast w_prefetch_tuser e_prefetch_tdata* e_prefetch_tvalid e_prefetch_tlast e_prefetch_tuser}]
set_input_delay {*}$core_outside -max 550 $prefetch_inputs
set_input_delay {*}$core_outside -min 0 $prefetch_inputs
set_output_delay {*}$core_outside -max 550 [get_ports {w_prefetch_tready e_prefetch_tready}]
set_output_delay {*}$core_outside -min 0 [get_ports {w_prefetch_tready e_prefetch_tready}]

# result and writeback streams of both instances
set result_outputs [get_ports {w_results_tdata* w_results_tvalid w_results_tlast w_results_tuser e_results_tdata* e_results_tvalid e_results_tlast e_results_tuser}]
set_output_delay {*}$core_outside -max 400 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs
set_input_delay {*}$core_outside -max 400 [get_ports {w_results_tready e_results_tready}]
set_input_delay {*}$core_outside -min 0 [get_ports {w_results_tready e_results_tready}]

set writeback_outputs [get_ports {w_writeback_tdata* w_writeback_tvalid w_writeback_tlast w_writeback_tuser e_writeback_tdata* e_writeback_tvalid e_writeback_tlast e_writeback_tuser}]
set_output_delay {*}$core_outside -max 550 $writeback_outputs
set_output_delay {*}$core_outside -min 0 $writeback_outputs
set_input_delay {*}$core_outside -max 550 [get_ports {w_writeback_tready e_writeback_tready}]
set_input_delay {*}$core_outside -min 0 [get_ports {w_writeback_tready e_writeback_tready}]

# motion-vector chain ends
set_input_delay {*}$core_outside -max 350 [get_ports {mv_in_*}]
set_input_delay {*}$core_outside -min 0 [get_ports {mv_in_*}]
set_output_delay {*}$core_outside -max 350 [get_ports {mv_out_*}]
set_output_delay {*}$core_outside -min 0 [get_ports {mv_out_*}]

# scan ports, idle in this mode
# Chain 7 of each instance holds its ring-clock flops, so its ends are timed on the ring clock.
set core_scan_inputs {}
set core_scan_outputs {}
foreach side {w e} {
  foreach chain {0 1 2 3 4 5 6} {
    lappend core_scan_inputs ${side}_scan_in\[$chain\]
    lappend core_scan_outputs ${side}_scan_out\[$chain\]
  }
}
set_input_delay {*}$core_outside -max 400 [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max 400 [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]

# configuration ring ends
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_*}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_*}]
set_input_delay {*}$ring_outside -max 4000 [get_ports {w_scan_in[7] e_scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {w_scan_in[7] e_scan_in[7]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {w_scan_out[7] e_scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {w_scan_out[7] e_scan_out[7]}]

# resets
# Both reset pins are asynchronous and meet only the synchronizers inside each instance,
# so the setup side is bounded to one core period and the hold side is not timed.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
