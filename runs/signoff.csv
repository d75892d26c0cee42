name,figure,value
tdf,bench_cycles,50313
tdf,bench_sites_per_kcycle,2000
tdf,cell_area_um2,13753.1
tdf,core_area_um2,30081.9
tdf,die_area_um2,31028.1
tdf,excepted_endpoints,461
tdf,exceptions,12
tdf,hold_slack_ns,-0.015206
tdf,max_delays_ns,1
tdf,period_ns,1
tdf,power_mw,72.5136
tdf,setup_slack_ns,0.007369
tdf,synth_cells,86678
tdf,timed_endpoints,60046
tdf,wire_length_um,479258
