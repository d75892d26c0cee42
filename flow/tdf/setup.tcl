set design tdf
set build_dir build/tdf
set report_dir build/tdf/reports
set asynchronous_inputs {core_rst_n ring_rst_n}

# room for a level above's port buffer on every stream input, read by the functional
# constraints
set ::flow_input_margin 50

# synthesis
set synth_flavour L
set read_flavours {L R SL}
set macro_masters {fakeram_256x64}
set black_boxes {}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set abc_delay_ps 1000
set tie_cells {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}

# scan flop swap
set scan_enable_port scan_en
set scan_swaps {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
  DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
  DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
}

# floorplan
set die_width 88.128
set die_height 352.08
set core_margin 1.08
set target_utilization 0.54
set utilization_tolerance 0.03
set bank_master fakeram_256x64
set bank_count 6
set bank_grid 2.16
set bank_halo 1.08
set bank_pin_keepout 2.7
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins
set pin_length 0.4
set north_layers {M5 M7}
set south_layers {M5 M7}
set side_layer M6
set side_pin_pitch 0.512
set clock_pin_span 4.0

# power grid
set supply_pin_layer M7
set rail_pitch 0.54
set strap_pitch 5.4
set top_strap_width 0.544
set top_strap_pitch 10.8
set bank_strap_pitch 2.7

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set place_dont_use [concat $dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}]
