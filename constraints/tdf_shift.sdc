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

# on-chip variation, doubled on the banks, which have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {costs_tready prefetch_tready results_tdata* results_tvalid results_tlast results_tuser writeback_tdata* writeback_tvalid writeback_tlast writeback_tuser scan_out*}]
set_load 4 [get_ports {mv_out_* ring_out_*}]

# scan chains
# Chain 7 holds the ring-clock flops, so its ends are timed on the ring clock.
set core_outside [at_mean_arrival core_clk]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 2000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# scan enable, which also gates the scan outputs
set_input_delay {*}$core_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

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
set_input_delay {*}$ring_outside -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# clock domain crossings
# No chain crosses between the two clocks, so every path between them ends on a
# D pin that the scan multiplexer ignores while scan_en is 1, on a synchronizer's
# first stage, which only the second stage's ignored D pin reads, or on a ring-clock
# SE pin from scan_en, which the tester holds still while it shifts. Their hold side
# is not timed in this mode.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
