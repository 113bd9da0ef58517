name,figure,value
tbm_slice,bench_cycles,8576
tbm_slice,bench_frames_per_kcycle,1000
tbm_slice,bench_frames_per_kcycle_1,1000
tbm_slice,bench_frames_per_kcycle_2,1000
tbm_slice,bench_record_latency_cycles,8
tbm_slice,cell_area_um2,12584.8
tbm_slice,core_area_um2,21856.8
tbm_slice,die_area_um2,22296
tbm_slice,excepted_endpoints,468
tbm_slice,exceptions,8
tbm_slice,hold_slack_ns,0.00225
tbm_slice,max_delays_ns,1.1424
tbm_slice,period_ns,0.9524
tbm_slice,power_mw,102.173
tbm_slice,setup_slack_ns,0.012578
tbm_slice,synth_cells,53354
tbm_slice,timed_endpoints,81918
tbm_slice,wire_length_um,465318
tbm_top,bench_cycles,16561
tbm_top,bench_frames_per_kcycle,2000
tbm_top,bench_window_end_ns,6801
tbm_top,bench_window_start_ns,5849
tbm_top,cell_area_um2,10547.2
tbm_top,core_area_um2,248828
tbm_top,die_area_um2,251019
tbm_top,excepted_endpoints,760
tbm_top,exceptions,11
tbm_top,hold_slack_ns,0.018045
tbm_top,max_delays_ns,0.9524
tbm_top,period_ns,0.9524
tbm_top,power_mw,849.187
tbm_top,setup_slack_ns,0.02095
tbm_top,synth_cells,36807
tbm_top,timed_endpoints,65674
tbm_top,wire_length_um,1.26414e+06
