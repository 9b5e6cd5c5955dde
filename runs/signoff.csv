name,figure,value
rdc,bench_failover_desc_per_kcycle,150
rdc,bench_failover_posts_per_kcycle,695
rdc,bench_ops_per_kcycle,1000
rdc,cell_area_um2,16062.8
rdc,core_area_um2,53920.3
rdc,die_area_um2,55973.2
rdc,excepted_endpoints,972
rdc,exceptions,14
rdc,hold_slack_ns,-0.002788
rdc,max_delays_ns,1.25
rdc,period_ns,1.25
rdc,power_mw,71.8726
rdc,setup_slack_ns,0.197117
rdc,synth_cells,79277
rdc,timed_endpoints,103756
rdc,wire_length_um,1.09381e+06
