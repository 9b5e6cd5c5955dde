name,figure,value
rdc,bench_failover_desc_per_kcycle,2386
rdc,bench_failover_desc_per_kcycle_latency,1968
rdc,bench_failover_post_hold_max,8
rdc,bench_failover_post_hold_max_latency,7
rdc,bench_failover_posts_per_kcycle,650
rdc,bench_failover_posts_per_kcycle_latency,659
rdc,bench_ops_per_kcycle,1000
rdc,bench_post_hold_max,0
rdc,bench_posts_per_kcycle_before_drop,694
rdc,bench_posts_per_kcycle_before_drop_latency,684
rdc,bench_ready_low_plane0_desc_per_kcycle,908
rdc,bench_ready_low_plane2_desc_per_kcycle,906
rdc,bench_ready_low_plane3_desc_per_kcycle,0
rdc,cell_area_um2,23257.4
rdc,core_area_um2,64018.6
rdc,die_area_um2,66254.3
rdc,excepted_endpoints,972
rdc,exceptions,14
rdc,hold_slack_ns,0.011275
rdc,max_delays_ns,1.25
rdc,period_ns,1.25
rdc,power_mw,79.4959
rdc,setup_slack_ns,0.018498
rdc,synth_cells,118002
rdc,timed_endpoints,128408
rdc,wire_length_um,1.58895e+06
