source /opt/signoff/sdc.tcl

# clocks
# The tester drives the same 200 MHz shift clock into both clock ports, so the two
# clocks share one waveform and every path between them is timed.
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# scan_mode holds the reset synchronizers bypassed. scan_en is 1 in shift but is left
# free here, because OpenSTA passes no clock edge through a clock gate whose SE is held
# at 1, which would leave every gated register untimed. The functional D paths are
# then timed at the shift clock as well, which is harmless at 200 MHz.
set_case_analysis 1 [get_ports scan_mode]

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

# scan chains
# Chain 7 of each instance holds its ring-clock flops, so its ends are timed on the ring clock.
set core_outside [at_mean_arrival core_clk]
set core_scan_inputs {}
set core_scan_outputs {}
foreach side {w e} {
  foreach chain {0 1 2 3 4 5 6} {
    lappend core_scan_inputs ${side}_scan_in\[$chain\]
    lappend core_scan_outputs ${side}_scan_out\[$chain\]
  }
}
set_input_delay {*}$core_outside -max 2000 [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max 2000 [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]

# scan enable, which also gates the scan outputs
set_input_delay {*}$core_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# resets under tester control
set_input_delay {*}$core_outside -max 2000 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]

# streams and chain at their functional budgets
set stream_inputs [get_ports {w_costs_tdata* w_costs_tvalid w_costs_tlast w_costs_tuser e_costs_tdata* e_costs_tvalid e_costs_tlast e_costs_tuser
  w_prefetch_tdata* w_prefetch_tvalid w_prefetch_tlast w_prefetch_tuser e_prefetch_tdata* e_prefetch_tvalid e_prefetch_tlast e_prefetch_tuser
  w_results_tready e_results_tready w_writeback_tready e_writeback_tready mv_in_*}]
set stream_outputs [get_ports {w_costs_tready e_costs_tready w_prefetch_tready e_prefetch_tready
  w_results_tdata* w_results_tvalid w_results_tlast w_results_tuser e_results_tdata* e_results_tvalid e_results_tlast e_results_tuser
  w_writeback_tdata* w_writeback_tvalid w_writeback_tlast w_writeback_tuser e_writeback_tdata* e_writeback_tvalid e_writeback_tlast e_writeback_tuser mv_out_*}]
set_input_delay {*}$core_outside -max 550 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 550 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# configuration ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 2000 [get_ports {ring_in_* ring_rst_n}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_* ring_rst_n}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {ring_out_*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_*}]
set_input_delay {*}$ring_outside -max 2000 [get_ports {w_scan_in[7] e_scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {w_scan_in[7] e_scan_in[7]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {w_scan_out[7] e_scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {w_scan_out[7] e_scan_out[7]}]
