name,figure,value
rdc,bench_failover_desc_per_kcycle,1520
rdc,bench_failover_desc_per_kcycle_lat64,1505
rdc,bench_failover_posts_per_kcycle,820
rdc,bench_failover_posts_per_kcycle_lat64,819
rdc,bench_ops_per_kcycle,1000
rdc,cell_area_um2,20302.5
rdc,core_area_um2,58949.9
rdc,die_area_um2,61096
rdc,hold_slack_ns,0.001498
rdc,period_ns,1.25
rdc,power_mw,79.7152
rdc,setup_slack_ns,0.027297
rdc,synth_cells,104966
rdc,wire_length_um,1.40093e+06
