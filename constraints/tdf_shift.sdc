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

# shift holds the scan controls high, which opens every clock gate and bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation, doubled on the banks, which have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {costs_tready prefetch_tready results_* writeback_tdata* writeback_tvalid writeback_tlast writeback_tuser scan_out*}]
set_load 4 [get_ports {mv_out_* ring_out_*}]

# scan chains
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# resets under tester control
set_input_delay {*}$core_outside -max 2000 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]

# streams and chain at their functional budgets
set stream_inputs [get_ports {costs_tdata* costs_tvalid costs_tlast costs_tuser prefetch_tdata* prefetch_tvalid prefetch_tlast prefetch_tuser results_tready writeback_tready mv_in_*}]
set stream_outputs [get_ports {costs_tready prefetch_tready results_tdata* results_tvalid results_tlast results_tuser writeback_tdata* writeback_tvalid writeback_tlast writeback_tuser mv_out_*}]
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
