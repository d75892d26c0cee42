# clock tree and repair
set corners {SS FF}
set clock_wire_layer M5
set bank_clock_pin clk
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set insertion_target 310
set insertion_step 20
set setup_margin 0
set hold_margin 10
set test_controls {scan_en scan_mode}

# routing
# detailed routing runs alone at its stage, so it takes all but one core
set route_threads 14
set layer_adjustment 0.25
set route_iterations 64

# hand-off views
set view_dir build/tdf/views
