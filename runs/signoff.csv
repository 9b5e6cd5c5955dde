name,figure,value
rdc,bench_failover_desc_per_kcycle,1520
rdc,bench_failover_desc_per_kcycle_lat64,1505
rdc,bench_failover_posts_per_kcycle,820
rdc,bench_failover_posts_per_kcycle_lat64,819
rdc,bench_ops_per_kcycle,1000
rdc,cell_area_um2,20296.3
rdc,core_area_um2,60107.9
rdc,die_area_um2,62274.6
rdc,excepted_endpoints,972
rdc,exceptions,14
rdc,hold_slack_ns,0.008596
rdc,max_delays_ns,1.25
rdc,period_ns,1.25
rdc,power_mw,79.8438
rdc,setup_slack_ns,0.023816
rdc,synth_cells,104966
rdc,timed_endpoints,120824
rdc,wire_length_um,1.36599e+06
