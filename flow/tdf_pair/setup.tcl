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
