name,figure,value
jd_engine,bench_slot_cycles,116546
jd_engine,cell_area_um2,1.0171e+06
jd_engine,core_area_um2,8.04133e+06
jd_engine,die_area_um2,8.26542e+06
jd_engine,excepted_endpoints,5354
jd_engine,exceptions,12
jd_engine,hold_slack_ns,0.073371
jd_engine,max_delays_ns,82.8
jd_engine,period_ns,12.8
jd_engine,power_mw,168.546
jd_engine,setup_slack_ns,0.76017
jd_engine,synth_cells,66918
jd_engine,timed_endpoints,81886
jd_engine,wire_length_um,4.98689e+06
