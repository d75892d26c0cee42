name,figure,value
tdf,bench_cycles,70743
tdf,bench_sites_per_kcycle,2000
tdf,cell_area_um2,13477.1
tdf,core_area_um2,30081.9
tdf,die_area_um2,31028.1
tdf,excepted_endpoints,751
tdf,exceptions,11
tdf,hold_slack_ns,0.007172
tdf,max_delays_ns,1
tdf,period_ns,1
tdf,power_mw,70.1317
tdf,setup_slack_ns,0.020325
tdf,synth_cells,85349
tdf,timed_endpoints,75029
tdf,wire_length_um,482404
tdf_pair,bench_cycles,9553
tdf_pair,bench_sites_per_kcycle,2000
tdf_pair,cell_area_um2,113.432
tdf_pair,core_area_um2,73580.2
tdf_pair,die_area_um2,74828.8
tdf_pair,excepted_endpoints,8
tdf_pair,exceptions,5
tdf_pair,hold_slack_ns,-0.232212
tdf_pair,max_delays_ns,1
tdf_pair,period_ns,1
tdf_pair,power_mw,140.504
tdf_pair,setup_slack_ns,-0.204897
tdf_pair,synth_cells,0
tdf_pair,timed_endpoints,2130
tdf_pair,wire_length_um,17578.6
