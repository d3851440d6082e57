name,figure,value
czt_engine,bench_lanes,8
czt_engine,bench_window_cycles,388
czt_engine,cell_area_um2,1.96848e+06
czt_engine,core_area_um2,4.45539e+06
czt_engine,die_area_um2,4.5634e+06
czt_engine,excepted_endpoints,26726
czt_engine,exceptions,17
czt_engine,hold_slack_ns,0.105012
czt_engine,max_delays_ns,46.667
czt_engine,period_ns,6.667
czt_engine,power_mw,225.439
czt_engine,setup_slack_ns,0.15975
czt_engine,synth_cells,113569
czt_engine,timed_endpoints,66867
czt_engine,window_rate,3104
czt_engine,wire_length_um,6.46929e+06
czt_engine_eco,bench_lanes,8
czt_engine_eco,bench_window_cycles,388
czt_engine_eco,cell_area_um2,1.96848e+06
czt_engine_eco,core_area_um2,4.45539e+06
czt_engine_eco,die_area_um2,4.5634e+06
czt_engine_eco,excepted_endpoints,26726
czt_engine_eco,exceptions,17
czt_engine_eco,hold_slack_ns,0.105249
czt_engine_eco,max_delays_ns,46.667
czt_engine_eco,period_ns,6.667
czt_engine_eco,power_mw,225.464
czt_engine_eco,setup_slack_ns,0.158796
czt_engine_eco,synth_cells,113609
czt_engine_eco,timed_endpoints,66867
czt_engine_eco,window_rate,3104
czt_engine_eco,wire_length_um,6.4924e+06
czt_engine_l4,bench_lanes,4
czt_engine_l4,bench_window_cycles,769
czt_engine_l4,cell_area_um2,1.39252e+06
czt_engine_l4,core_area_um2,3.55959e+06
czt_engine_l4,die_area_um2,3.65615e+06
czt_engine_l4,excepted_endpoints,20450
czt_engine_l4,exceptions,17
czt_engine_l4,hold_slack_ns,0.077833
czt_engine_l4,max_delays_ns,46.667
czt_engine_l4,period_ns,6.667
czt_engine_l4,power_mw,111.488
czt_engine_l4,setup_slack_ns,0.476481
czt_engine_l4,synth_cells,73558
czt_engine_l4,timed_endpoints,51167
czt_engine_l4,window_rate,3076
czt_engine_l4,wire_length_um,4.51511e+06
