name,figure,value
stereo_tracker,bench_beat_cycles,7.059
stereo_tracker,bench_candidate_cycles,145
stereo_tracker,bench_candidate_latency,155
stereo_tracker,bench_lane_cycles,128
stereo_tracker,bench_lanes,2
stereo_tracker,bench_workload_end_ns,123355
stereo_tracker,bench_workload_start_ns,372.1
stereo_tracker,candidate_latency_beyond_lanes,27
stereo_tracker,cell_area_um2,10845.5
stereo_tracker,core_area_um2,84078.6
stereo_tracker,die_area_um2,87931.6
stereo_tracker,excepted_endpoints,1164
stereo_tracker,exceptions,8
stereo_tracker,frame_rate_fps,261.687
stereo_tracker,hold_slack_ns,0.000315
stereo_tracker,lane_cycles_times_lanes,256
stereo_tracker,max_delays_ns,1
stereo_tracker,period_ns,1
stereo_tracker,power_mw,127.935
stereo_tracker,setup_slack_ns,0.022649
stereo_tracker,synth_cells,62445
stereo_tracker,timed_endpoints,62620
stereo_tracker,wire_length_um,668843
stereo_tracker-a1,bench_beat_cycles,7.059
stereo_tracker-a1,bench_candidate_cycles,145
stereo_tracker-a1,bench_candidate_latency,155
stereo_tracker-a1,bench_lane_cycles,128
stereo_tracker-a1,bench_lanes,2
stereo_tracker-a1,bench_workload_end_ns,123355
stereo_tracker-a1,bench_workload_start_ns,372.1
stereo_tracker-a1,candidate_latency_beyond_lanes,27
stereo_tracker-a1,cell_area_um2,11242.8
stereo_tracker-a1,core_area_um2,84078.6
stereo_tracker-a1,die_area_um2,87931.6
stereo_tracker-a1,excepted_endpoints,1364
stereo_tracker-a1,exceptions,8
stereo_tracker-a1,frame_rate_fps,261.687
stereo_tracker-a1,hold_slack_ns,0.003826
stereo_tracker-a1,lane_cycles_times_lanes,256
stereo_tracker-a1,max_delays_ns,1
stereo_tracker-a1,period_ns,1
stereo_tracker-a1,power_mw,128.289
stereo_tracker-a1,setup_slack_ns,0.033741
stereo_tracker-a1,synth_cells,64560
stereo_tracker-a1,timed_endpoints,63556
stereo_tracker-a1,wire_length_um,727943
stereo_tracker-eco1,bench_beat_cycles,7.059
stereo_tracker-eco1,bench_candidate_cycles,145
stereo_tracker-eco1,bench_candidate_latency,155
stereo_tracker-eco1,bench_lane_cycles,128
stereo_tracker-eco1,bench_lanes,2
stereo_tracker-eco1,bench_workload_end_ns,123355
stereo_tracker-eco1,bench_workload_start_ns,372.1
stereo_tracker-eco1,candidate_latency_beyond_lanes,27
stereo_tracker-eco1,cell_area_um2,11242.8
stereo_tracker-eco1,core_area_um2,84078.6
stereo_tracker-eco1,die_area_um2,87931.6
stereo_tracker-eco1,excepted_endpoints,1364
stereo_tracker-eco1,exceptions,8
stereo_tracker-eco1,frame_rate_fps,261.687
stereo_tracker-eco1,hold_slack_ns,0.003712
stereo_tracker-eco1,lane_cycles_times_lanes,256
stereo_tracker-eco1,max_delays_ns,1
stereo_tracker-eco1,period_ns,1
stereo_tracker-eco1,power_mw,128.287
stereo_tracker-eco1,setup_slack_ns,0.034013
stereo_tracker-eco1,synth_cells,64796
stereo_tracker-eco1,timed_endpoints,63544
stereo_tracker-eco1,wire_length_um,727162
