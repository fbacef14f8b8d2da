name,figure,value
flim_engine,bench_conflict_free_updates_per_cycle,8
flim_engine,bench_frame_end_cycles,8257
flim_engine,bench_sustained_updates_per_cycle,6.529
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
flim_engine-125mhz,bench_conflict_free_updates_per_cycle,8
flim_engine-125mhz,bench_frame_end_cycles,8255
flim_engine-125mhz,bench_mem_test_from_ns,4540
flim_engine-125mhz,bench_mem_test_ready_low_cycles,6153
flim_engine-125mhz,bench_mem_test_to_ns,53716
flim_engine-125mhz,bench_sustained_updates_per_cycle,6.502
flim_engine-125mhz,cell_area_um2,628049
flim_engine-125mhz,core_area_um2,3.55365e+06
flim_engine-125mhz,die_area_um2,3.64208e+06
flim_engine-125mhz,excepted_endpoints,2288
flim_engine-125mhz,exceptions,20
flim_engine-125mhz,hold_slack_ns,0.054754
flim_engine-125mhz,max_delays_ns,8
flim_engine-125mhz,period_ns,8
flim_engine-125mhz,power_mw,26.2942
flim_engine-125mhz,setup_slack_ns,0.189653
flim_engine-125mhz,synth_cells,28982
flim_engine-125mhz,timed_endpoints,24682
flim_engine-125mhz,wire_length_um,2.04432e+06
flim_engine-125mhz-area,bench_conflict_free_updates_per_cycle,8
flim_engine-125mhz-area,bench_frame_end_cycles,8255
flim_engine-125mhz-area,bench_mem_test_from_ns,4540
flim_engine-125mhz-area,bench_mem_test_ready_low_cycles,6153
flim_engine-125mhz-area,bench_mem_test_to_ns,53716
flim_engine-125mhz-area,bench_sustained_updates_per_cycle,6.502
flim_engine-125mhz-area,cell_area_um2,617228
flim_engine-125mhz-area,core_area_um2,3.55365e+06
flim_engine-125mhz-area,die_area_um2,3.64208e+06
flim_engine-125mhz-area,excepted_endpoints,2280
flim_engine-125mhz-area,exceptions,20
flim_engine-125mhz-area,hold_slack_ns,0.059122
flim_engine-125mhz-area,max_delays_ns,8
flim_engine-125mhz-area,period_ns,8
flim_engine-125mhz-area,power_mw,26.3391
flim_engine-125mhz-area,setup_slack_ns,0.190297
flim_engine-125mhz-area,synth_cells,27552
flim_engine-125mhz-area,timed_endpoints,24678
flim_engine-125mhz-area,wire_length_um,2.0366e+06
flim_engine-125mhz-compact,bench_conflict_free_updates_per_cycle,8
flim_engine-125mhz-compact,bench_frame_end_cycles,8255
flim_engine-125mhz-compact,bench_mem_test_from_ns,4540
flim_engine-125mhz-compact,bench_mem_test_ready_low_cycles,6153
flim_engine-125mhz-compact,bench_mem_test_to_ns,53716
flim_engine-125mhz-compact,bench_sustained_updates_per_cycle,6.502
flim_engine-125mhz-compact,cell_area_um2,615541
flim_engine-125mhz-compact,core_area_um2,3.14345e+06
flim_engine-125mhz-compact,die_area_um2,3.22621e+06
flim_engine-125mhz-compact,excepted_endpoints,2280
flim_engine-125mhz-compact,exceptions,20
flim_engine-125mhz-compact,hold_slack_ns,0.083866
flim_engine-125mhz-compact,max_delays_ns,8
flim_engine-125mhz-compact,period_ns,8
flim_engine-125mhz-compact,power_mw,26.4088
flim_engine-125mhz-compact,setup_slack_ns,0.26302
flim_engine-125mhz-compact,synth_cells,27552
flim_engine-125mhz-compact,timed_endpoints,24678
flim_engine-125mhz-compact,wire_length_um,2.08462e+06
flim_engine-mem_test,bench_conflict_free_updates_per_cycle,8
flim_engine-mem_test,bench_frame_end_cycles,8257
flim_engine-mem_test,bench_mem_test_from_ns,4882.8
flim_engine-mem_test,bench_mem_test_ready_low_cycles,6153
flim_engine-mem_test,bench_mem_test_to_ns,58337.1
flim_engine-mem_test,bench_sustained_updates_per_cycle,6.529
flim_engine-mem_test,cell_area_um2,630219
flim_engine-mem_test,core_area_um2,3.55365e+06
flim_engine-mem_test,die_area_um2,3.64208e+06
flim_engine-mem_test,excepted_endpoints,2284
flim_engine-mem_test,exceptions,20
flim_engine-mem_test,hold_slack_ns,0.100523
flim_engine-mem_test,max_delays_ns,8.695
flim_engine-mem_test,period_ns,8.695
flim_engine-mem_test,power_mw,67.7109
flim_engine-mem_test,setup_slack_ns,0.419204
flim_engine-mem_test,synth_cells,28786
flim_engine-mem_test,timed_endpoints,24680
flim_engine-mem_test,wire_length_um,2.10666e+06
