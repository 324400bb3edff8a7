name,figure,value
p3p_ransac,bench_cycles,217273
p3p_ransac,bench_job_cycles,29838
p3p_ransac,bench_pose_overhead_cycles,94
p3p_ransac,bench_score_cycles_per_point,5
p3p_ransac,cell_area_um2,6790.55
p3p_ransac,core_area_um2,27627.1
p3p_ransac,die_area_um2,28355.9
p3p_ransac,excepted_endpoints,342
p3p_ransac,exceptions,14
p3p_ransac,hold_slack_ns,0.008948
p3p_ransac,max_delays_ns,1.176
p3p_ransac,period_ns,1.176
p3p_ransac,power_mw,55.8253
p3p_ransac,setup_slack_ns,0.06688
p3p_ransac,synth_cells,42877
p3p_ransac,timed_endpoints,29024
p3p_ransac,wire_length_um,477274
