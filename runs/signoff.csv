name,figure,value
flim_engine,bench_conflict_free_updates_per_cycle,8
flim_engine,bench_frame_end_cycles,8257
flim_engine,bench_sustained_updates_per_cycle,6.909
flim_engine,cell_area_um2,612648
flim_engine,core_area_um2,3.55365e+06
flim_engine,die_area_um2,3.64208e+06
flim_engine,excepted_endpoints,1972
flim_engine,exceptions,20
flim_engine,hold_slack_ns,0.101594
flim_engine,max_delays_ns,8.695
flim_engine,period_ns,8.695
flim_engine,power_mw,24.6532
flim_engine,setup_slack_ns,0.446897
flim_engine,synth_cells,27867
flim_engine,timed_endpoints,24100
flim_engine,wire_length_um,1.97865e+06
