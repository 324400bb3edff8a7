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
p3p_ransac_1ghz,bench_cycles,223224
p3p_ransac_1ghz,bench_job_cycles,30703
p3p_ransac_1ghz,bench_pose_overhead_cycles,94
p3p_ransac_1ghz,bench_score_cycles_per_point,5
p3p_ransac_1ghz,cell_area_um2,7042.93
p3p_ransac_1ghz,core_area_um2,27627.1
p3p_ransac_1ghz,die_area_um2,28355.9
p3p_ransac_1ghz,excepted_endpoints,340
p3p_ransac_1ghz,exceptions,14
p3p_ransac_1ghz,hold_slack_ns,0.008365
p3p_ransac_1ghz,max_delays_ns,1
p3p_ransac_1ghz,period_ns,1
p3p_ransac_1ghz,power_mw,66.0671
p3p_ransac_1ghz,setup_slack_ns,0.054715
p3p_ransac_1ghz,synth_cells,42993
p3p_ransac_1ghz,timed_endpoints,29333
p3p_ransac_1ghz,wire_length_um,492717
p3p_ransac_1ghz_eco,bench_cycles,217796
p3p_ransac_1ghz_eco,bench_job_cycles,29838
p3p_ransac_1ghz_eco,bench_pose_overhead_cycles,94
p3p_ransac_1ghz_eco,bench_score_cycles_per_point,5
p3p_ransac_1ghz_eco,cell_area_um2,6943.03
p3p_ransac_1ghz_eco,core_area_um2,27627.1
p3p_ransac_1ghz_eco,die_area_um2,28355.9
p3p_ransac_1ghz_eco,excepted_endpoints,340
p3p_ransac_1ghz_eco,exceptions,14
p3p_ransac_1ghz_eco,hold_slack_ns,0.008773
p3p_ransac_1ghz_eco,max_delays_ns,1
p3p_ransac_1ghz_eco,period_ns,1
p3p_ransac_1ghz_eco,power_mw,66.1913
p3p_ransac_1ghz_eco,setup_slack_ns,0.066787
p3p_ransac_1ghz_eco,synth_cells,43126
p3p_ransac_1ghz_eco,timed_endpoints,29307
p3p_ransac_1ghz_eco,wire_length_um,468820
p3p_ransac_compact,bench_cycles,217273
p3p_ransac_compact,bench_job_cycles,29838
p3p_ransac_compact,bench_pose_overhead_cycles,94
p3p_ransac_compact,bench_score_cycles_per_point,5
p3p_ransac_compact,cell_area_um2,6943.86
p3p_ransac_compact,core_area_um2,22105.3
p3p_ransac_compact,die_area_um2,22757.8
p3p_ransac_compact,excepted_endpoints,340
p3p_ransac_compact,exceptions,14
p3p_ransac_compact,hold_slack_ns,0.009827
p3p_ransac_compact,max_delays_ns,1.176
p3p_ransac_compact,period_ns,1.176
p3p_ransac_compact,power_mw,56.1811
p3p_ransac_compact,setup_slack_ns,0.089208
p3p_ransac_compact,synth_cells,42930
p3p_ransac_compact,timed_endpoints,29067
p3p_ransac_compact,wire_length_um,555973
p3p_ransac_eco,bench_cycles,217273
p3p_ransac_eco,bench_job_cycles,29838
p3p_ransac_eco,bench_pose_overhead_cycles,94
p3p_ransac_eco,bench_score_cycles_per_point,5
p3p_ransac_eco,cell_area_um2,6800.11
p3p_ransac_eco,core_area_um2,27627.1
p3p_ransac_eco,die_area_um2,28355.9
p3p_ransac_eco,excepted_endpoints,344
p3p_ransac_eco,exceptions,14
p3p_ransac_eco,hold_slack_ns,0.008385
p3p_ransac_eco,max_delays_ns,1.176
p3p_ransac_eco,period_ns,1.176
p3p_ransac_eco,power_mw,55.8423
p3p_ransac_eco,setup_slack_ns,0.06688
p3p_ransac_eco,synth_cells,42930
p3p_ransac_eco,timed_endpoints,29069
p3p_ransac_eco,wire_length_um,479081
p3p_ransac_eco_mutants,bench_cycles,217273
p3p_ransac_eco_mutants,bench_job_cycles,29838
p3p_ransac_eco_mutants,bench_pose_overhead_cycles,94
p3p_ransac_eco_mutants,bench_score_cycles_per_point,5
p3p_ransac_eco_mutants,cell_area_um2,6800.11
p3p_ransac_eco_mutants,core_area_um2,27627.1
p3p_ransac_eco_mutants,die_area_um2,28355.9
p3p_ransac_eco_mutants,excepted_endpoints,344
p3p_ransac_eco_mutants,exceptions,14
p3p_ransac_eco_mutants,hold_slack_ns,0.008385
p3p_ransac_eco_mutants,max_delays_ns,1.176
p3p_ransac_eco_mutants,period_ns,1.176
p3p_ransac_eco_mutants,power_mw,55.8423
p3p_ransac_eco_mutants,setup_slack_ns,0.06688
p3p_ransac_eco_mutants,synth_cells,42930
p3p_ransac_eco_mutants,timed_endpoints,29069
p3p_ransac_eco_mutants,wire_length_um,479081
