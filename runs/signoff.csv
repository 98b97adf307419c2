name,figure,value
zcull,bench_accepted_partial_pct,100
zcull,bench_accepted_pct,100
zcull,bench_accepted_sparse_pct,100
zcull,bench_culled_pct,100
zcull,bench_cycles,7604
zcull,bench_pair_hazard_stalls,6
zcull,bench_pair_quad_spacing,7
zcull,bench_release_to_ready,71
zcull,bench_release_to_ready_test,69
zcull,bench_stall_free_spacing,7
zcull,bench_straddling_pct,100
zcull,bench_throughput_pct,99.9
zcull,bench_workload_from_ns,282.9
zcull,bench_workload_to_ns,2401.9
zcull,cell_area_um2,16720.4
zcull,core_area_um2,97500.3
zcull,die_area_um2,98184.8
zcull,excepted_endpoints,736
zcull,exceptions,30
zcull,hold_slack_ns,0.007169
zcull,max_delays_ns,10.69
zcull,period_ns,0.69
zcull,power_mw,318.412
zcull,setup_slack_ns,0.000986
zcull,synth_cells,68672
zcull,timed_endpoints,188577
zcull,wire_length_um,1.40483e+06
zcull_tile,bench_accepted_partial_pct,100
zcull_tile,bench_accepted_pct,100
zcull_tile,bench_accepted_sparse_pct,100
zcull_tile,bench_culled_pct,100
zcull_tile,bench_cycles,7604
zcull_tile,bench_pair_hazard_stalls,6
zcull_tile,bench_pair_quad_spacing,7
zcull_tile,bench_release_to_ready,71
zcull_tile,bench_release_to_ready_test,69
zcull_tile,bench_stall_free_spacing,7
zcull_tile,bench_straddling_pct,100
zcull_tile,bench_throughput_pct,99.9
zcull_tile,bench_workload_from_ns,282.9
zcull_tile,bench_workload_to_ns,2401.9
zcull_tile,cell_area_um2,4624.82
zcull_tile,core_area_um2,6326.9
zcull_tile,die_area_um2,6587.13
zcull_tile,excepted_endpoints,0
zcull_tile,exceptions,3
zcull_tile,hold_slack_ns,0.008064
zcull_tile,period_ns,0.69
zcull_tile,power_mw,20.1093
zcull_tile,setup_slack_ns,0.021137
zcull_tile,synth_cells,22889
zcull_tile,timed_endpoints,40454
zcull_tile,wire_length_um,178425
