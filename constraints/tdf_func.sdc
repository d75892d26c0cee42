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

# input margin of the flow
# A level above puts a port buffer and its wire in front of every input pin, about
# 40 ps in the pair (run-6 flat timing), on top of the budget. The flow therefore
# times the stream inputs 50 ps tighter by setting flow_input_margin, and sign-off
# reads the budgets as they are.
set input_margin [expr {[info exists ::flow_input_margin] ? $::flow_input_margin : 0}]

# cost and prefetch streams
set core_outside [at_mean_arrival core_clk]
set cost_inputs [get_ports {costs_tdata* costs_tvalid costs_tlast costs_tuser}]
set_input_delay {*}$core_outside -max [expr {450 + $input_margin}] $cost_inputs
set_input_delay {*}$core_outside -min 0 $cost_inputs
set_output_delay {*}$core_outside -max 450 [get_ports costs_tready]
set_output_delay {*}$core_outside -min 0 [get_ports costs_tready]

set prefetch_inputs [get_ports {prefetch_tdata* prefetch_tvalid prefetch_tlast prefetch_tuser}]
set_input_delay {*}$core_outside -max [expr {550 + $input_margin}] $prefetch_inputs
set_input_delay {*}$core_outside -min 0 $prefetch_inputs
set_output_delay {*}$core_outside -max 550 [get_ports prefetch_tready]
set_output_delay {*}$core_outside -min 0 [get_ports prefetch_tready]

# result and writeback streams
set result_outputs [get_ports {results_tdata* results_tvalid results_tlast results_tuser}]
set_output_delay {*}$core_outside -max 400 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs
set_input_delay {*}$core_outside -max [expr {400 + $input_margin}] [get_ports results_tready]
set_input_delay {*}$core_outside -min 0 [get_ports results_tready]

set writeback_outputs [get_ports {writeback_tdata* writeback_tvalid writeback_tlast writeback_tuser}]
set_output_delay {*}$core_outside -max 550 $writeback_outputs
set_output_delay {*}$core_outside -min 0 $writeback_outputs
set_input_delay {*}$core_outside -max [expr {550 + $input_margin}] [get_ports writeback_tready]
set_input_delay {*}$core_outside -min 0 [get_ports writeback_tready]

# motion-vector chain
set_input_delay {*}$core_outside -max [expr {350 + $input_margin}] [get_ports {mv_in_*}]
set_input_delay {*}$core_outside -min 0 [get_ports {mv_in_*}]
set_output_delay {*}$core_outside -max 350 [get_ports {mv_out_*}]
set_output_delay {*}$core_outside -min 0 [get_ports {mv_out_*}]

# scan ports, idle in this mode
# Chain 7 holds the ring-clock flops, so its ends are timed on the ring clock.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 400 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 400 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# configuration ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_*}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_*}]
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# resets
# Both reset pins are asynchronous and meet only their own two-register synchronizers,
# so the setup side is bounded to one core period and the hold side is not timed.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# clock domain crossings
# Configuration, status and the ring reset cross as held data qualified by synchronized
# handshakes, so each crossing is bounded to one core period and its hold side is not timed.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
