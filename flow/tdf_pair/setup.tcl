set design tdf_pair
set build_dir build/tdf_pair
set report_dir build/tdf_pair/reports

# synthesis
set synth_flavour L
set read_flavours {L R SL}
set macro_masters {fakeram_256x64}
set black_boxes {tdf}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set abc_delay_ps 1000
set tie_cells {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}

# hardened instances
set block_master tdf
set block_views build/tdf/views
set block_gds build/tdf/final.gds
set block_offset_x 8.64
set block_offset_y 17.28
set block_halo_x 1.08
set block_halo_y 2.16
set core_margin 1.08
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# shared pins at the middle of the north edge, scan at the middle of the south edge
# From the north edge, scan_en crossed the whole pair to the instances' south scan
# pins, and the flat pair's shift setup from scan_en to the scan outputs read
# -600.8 ps at SS (run-8).
set shared_ports {ring_rst_n core_rst_n core_clk ring_clk}
set south_shared_ports {scan_en scan_mode}
set shared_layers {M5 M7}
set shared_span 6.0
set pin_length 0.4

# power grid
set rail_pitch 0.54
set strap_pitch 5.4
set top_strap_width 1.6
set top_strap_pitch 10.8
# Bumps every 43.2 um left the pair's own grid at 2.46 % of drop on VDD (run-6, own
# check), against its share of 1.2 %, with the worst points over the banks about
# 36 um from a bump. Half the pitch, twice the top strap pitch, reads 0.81 %.
set bump_pitch 21.6

# placement and routing
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.4
set place_dont_use [concat $dont_use {*_ASAP7_75t_SL}]
set port_buffer BUFx4_ASAP7_75t_L
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set corners {SS FF}
set layer_adjustment 0.25
set route_iterations 64
set test_controls {scan_en scan_mode}
set scan_enable_port scan_en
