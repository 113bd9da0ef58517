name,figure,value
tbm_slice,bench_cycles,8576
tbm_slice,bench_frames_per_kcycle,1000
tbm_slice,bench_frames_per_kcycle_1,1000
tbm_slice,bench_frames_per_kcycle_2,1000
tbm_slice,bench_record_latency_cycles,8
tbm_slice,cell_area_um2,12708.6
tbm_slice,core_area_um2,21885.4
tbm_slice,die_area_um2,22324.6
tbm_slice,excepted_endpoints,468
tbm_slice,exceptions,8
tbm_slice,hold_slack_ns,0.009414
tbm_slice,max_delays_ns,1.2024
tbm_slice,period_ns,0.9524
tbm_slice,setup_slack_ns,0.061181
tbm_slice,synth_cells,53498
tbm_slice,timed_endpoints,81886
tbm_slice,wire_length_um,442548
