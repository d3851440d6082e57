name,figure,value
czt_engine,bench_lanes,8
czt_engine,bench_window_cycles,388
czt_engine,cell_area_um2,2.05751e+06
czt_engine,core_area_um2,4.57441e+06
czt_engine,die_area_um2,4.68372e+06
czt_engine,excepted_endpoints,27558
czt_engine,exceptions,17
czt_engine,hold_slack_ns,0.084729
czt_engine,max_delays_ns,46.667
czt_engine,period_ns,6.667
czt_engine,power_mw,231.327
czt_engine,setup_slack_ns,0.314497
czt_engine,synth_cells,118199
czt_engine,timed_endpoints,68899
czt_engine,window_rate,3104
czt_engine,wire_length_um,6.60009e+06
