name,figure,value
jd_engine,bench_slot_cycles,116546
jd_engine,cell_area_um2,1.03296e+06
jd_engine,core_area_um2,8.04133e+06
jd_engine,die_area_um2,8.26542e+06
jd_engine,excepted_endpoints,5270
jd_engine,exceptions,12
jd_engine,hold_slack_ns,0.054605
jd_engine,max_delays_ns,82.8
jd_engine,period_ns,12.8
jd_engine,power_mw,123.294
jd_engine,setup_slack_ns,0.496331
jd_engine,synth_cells,69228
jd_engine,timed_endpoints,78330
jd_engine,wire_length_um,5.20075e+06
jd_engine_eco,bench_slot_cycles,116546
jd_engine_eco,cell_area_um2,1.02865e+06
jd_engine_eco,core_area_um2,8.04133e+06
jd_engine_eco,die_area_um2,8.26542e+06
jd_engine_eco,excepted_endpoints,5358
jd_engine_eco,exceptions,12
jd_engine_eco,hold_slack_ns,0.081088
jd_engine_eco,max_delays_ns,82.8
jd_engine_eco,period_ns,12.8
jd_engine_eco,power_mw,170.164
jd_engine_eco,setup_slack_ns,0.984977
jd_engine_eco,synth_cells,67372
jd_engine_eco,timed_endpoints,82360
jd_engine_eco,wire_length_um,5.06551e+06
