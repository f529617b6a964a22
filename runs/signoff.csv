name,figure,value
stereo_tracker,bench_beat_cycles,4.39
stereo_tracker,bench_candidate_cycles,82
stereo_tracker,bench_candidate_latency,93
stereo_tracker,bench_lane_cycles,64
stereo_tracker,bench_workload_end_ns,77639.6
stereo_tracker,bench_workload_start_ns,369.6
stereo_tracker,cell_area_um2,13364.5
stereo_tracker,core_area_um2,91763.2
stereo_tracker,die_area_um2,95786.9
stereo_tracker,excepted_endpoints,1164
stereo_tracker,exceptions,8
stereo_tracker,frame_rate_fps,445.919
stereo_tracker,hold_slack_ns,-0.010709
stereo_tracker,max_delays_ns,1
stereo_tracker,period_ns,1
stereo_tracker,power_mw,139.288
stereo_tracker,setup_slack_ns,0.029058
stereo_tracker,synth_cells,76939
stereo_tracker,timed_endpoints,71700
stereo_tracker,wire_length_um,762498
