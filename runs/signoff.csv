name,figure,value
flim_engine,bench_conflict_free_updates_per_cycle,8
flim_engine,bench_frame_end_cycles,8257
flim_engine,bench_sustained_updates_per_cycle,6.909
flim_engine,cell_area_um2,626142
flim_engine,core_area_um2,3.55365e+06
flim_engine,die_area_um2,3.64208e+06
flim_engine,excepted_endpoints,1968
flim_engine,exceptions,20
flim_engine,hold_slack_ns,0.079703
flim_engine,max_delays_ns,8.695
flim_engine,period_ns,8.695
flim_engine,power_mw,24.736
flim_engine,setup_slack_ns,0.441908
flim_engine,synth_cells,27917
flim_engine,timed_endpoints,24098
flim_engine,wire_length_um,1.97442e+06
