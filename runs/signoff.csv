name,figure,value
tdf,bench_cycles,50313
tdf,bench_sites_per_kcycle,2000
tdf,cell_area_um2,13657.2
tdf,core_area_um2,30081.9
tdf,die_area_um2,31028.1
tdf,excepted_endpoints,461
tdf,exceptions,12
tdf,hold_slack_ns,0.00257
tdf,max_delays_ns,1
tdf,period_ns,1
tdf,power_mw,71.0518
tdf,setup_slack_ns,0.013711
tdf,synth_cells,86536
tdf,timed_endpoints,59006
tdf,wire_length_um,465480
tdf_pair,bench_cycles,6563
tdf_pair,bench_sites_per_kcycle,2000
tdf_pair,cell_area_um2,117.996
tdf_pair,core_area_um2,73580.2
tdf_pair,die_area_um2,74828.8
tdf_pair,excepted_endpoints,8
tdf_pair,exceptions,6
tdf_pair,hold_slack_ns,-0.257198
tdf_pair,max_delays_ns,1
tdf_pair,period_ns,1
tdf_pair,power_mw,142.337
tdf_pair,setup_slack_ns,-0.19177
tdf_pair,synth_cells,0
tdf_pair,timed_endpoints,2128
tdf_pair,wire_length_um,18519.5
